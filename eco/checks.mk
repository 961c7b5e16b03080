# measured results of the ECO against the frozen design
ECO_FROZEN_DB ?= build/flow/9_final.odb
ECO_SWAP_DB ?= build/eco/1_swap.odb
ECO_DB ?= build/eco/4_final.odb
ECO_NETLIST ?= build/eco/4_final.v

.PHONY: eco-check

eco-check:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_swap.py $(ECO_FROZEN_DB) $(ECO_SWAP_DB) eco/settings.tcl
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_eco.py $(ECO_FROZEN_DB) $(ECO_DB) $(ECO_NETLIST)
