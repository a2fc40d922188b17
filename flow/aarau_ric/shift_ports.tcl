# Functional ports out of the shift-mode hold repair
# Sourced after the shift SDC by hold_shift.tcl and the shift ECO round. In
# shift the functional ports keep a 0 ns hold budget against scan_clk's mean
# arrival, while their own registers (ric_clkgen's phase outputs among them)
# sit on early or late branches of the tree. The shift repair sees only the
# shift SDC, so a delay it puts on a port's path is paid by that path's
# functional setup, unseen. Delay enough for that hold at FF cost phase_d4
# 133 ps of its functional setup at SS in run aarau_ric_r6, where a first
# version of the repair included every port.
# Left out are the ports whose functional budget is a large part of their
# clock's period: sync_in and phase_d2 / phase_d4 (290 ps of clk_root's
# 813.8 ps), the aggregation stream (730 ps) and the fronthaul outputs
# (1,630 ps). The sign-off's shift mode judges them as they are.
# Repaired are the DFE inputs (1,300 ps of clk_d4's 3,255 ps, leaving about
# 1.8 ns of functional setup at SS in run aarau_ric_r10, where their shift
# hold missed by 103.5 ps at SS on 91 endpoints) and the APB ports (5 ns of
# pclk's 10 ns; apb_prdata missed its shift hold by 3.8 ps at FF there).
# Scan ports and every path between registers stay in the repair.
set_false_path -hold -from [get_ports {sync_in agg_tvalid agg_tdata[*] agg_tlast}]
set_false_path -hold -to [get_ports {phase_d2 phase_d4 fh_* agg_tready}]
