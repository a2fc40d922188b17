# Functional ports out of the shift-mode hold repair
# Sourced after the shift SDC by hold_shift.tcl and the shift ECO round. In
# shift the functional ports keep a 0 ns hold budget against scan_clk's mean
# arrival, while their own registers (ric_clkgen's phase outputs among them)
# sit on early branches of the tree. Delay enough for that hold at FF cost
# phase_d4 133 ps of its functional setup at SS in run aarau_ric_r6, where a
# first version of the repair included them, so the repair leaves them, and
# the sign-off's shift mode judges them as they are. Scan ports and every
# path between registers stay in the repair.
set_false_path -hold -from [get_ports {sync_in dfe_* agg_tvalid agg_tdata[*] agg_tlast apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_false_path -hold -to [get_ports {phase_d2 phase_d4 fh_* agg_tready apb_prdata[*] apb_pready apb_pslverr}]
