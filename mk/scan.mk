# scan shift simulation through every chain, at both levels

SCAN_SIM_TOY := --netlist tests/scan/toy_top.v --netlist tests/scan/toy_block.v --top toy \
  --clock scan_clk --tie "scan_mode=1'b1" --tie "scan_en=1'b1"

.PHONY: scan-sim scan-sim-ric_antenna scan-sim-aarau_ric scan-sim-selftest

scan-sim: scan-sim-selftest scan-sim-ric_antenna

# The script takes each level's final database once it exists, else the
# placed one, and fails where there is none. No prerequisites: make would
# bring even an order-only one up to date, and so start a layout run.
scan-sim-ric_antenna:
	bash scripts/scan_sim.sh --level ric_antenna

scan-sim-aarau_ric:
	bash scripts/scan_sim.sh --level aarau_ric

# The toy netlist must pass, and fail with status 1 once a link is opened
# and once a flop's scan enable is tied low.
scan-sim-selftest:
	OUT=$(BUILD)/scan_sim/toy bash scripts/scan_sim.sh $(SCAN_SIM_TOY) --expect 2,3,1
	for kind in link enable; do \
	  status=0; \
	  OUT=$(BUILD)/scan_sim/toy_break_$$kind bash scripts/scan_sim.sh $(SCAN_SIM_TOY) --expect 2,3,1 \
	    --break $$kind --break-chain 1 || status=$$?; \
	  test $$status -eq 1 || { echo "scan-sim-selftest: --break $$kind gave status $$status, not 1"; exit 1; }; \
	done
	@echo "scan-sim-selftest: PASS"
