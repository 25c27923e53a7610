# Reset and latency checks of our own, outside the sign-off command

.PHONY: xprop latency

# Four-state reset on the synthesized netlist, which must be built first
xprop:
	bash tests/xprop/run.sh

# Context loop and FCS update on the RTL
latency:
	bash tests/latency/run.sh
