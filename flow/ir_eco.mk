# IR drop ECO on the routed database
# The ECO adds supply straps and vias where the virus drop maps of the base database (variant base) show drop,
# routes again any signal net that the new shapes displace, and writes the eco variant, which
# signoff/addax_vwp_eco.toml judges. Like the timing ECO, it never rebuilds its source variant, so
# make eco IR_ECO_BASE=r2 serves a layout kept under another variant name.
IR_ECO_BASE ?= base
IR_ECO_SOURCE = $(VARIANTS)/$(IR_ECO_BASE)
IR_ECO_RESULTS := $(VARIANTS)/eco
IR_ECO_INPUTS := flow/eco.tcl flow/eco_grid.tcl flow/eco_route.tcl flow/eco_scan.tcl
.PHONY: eco ir-eco-maps
eco: $(IR_ECO_RESULTS)/6_final.gds

# Threads of the ECO session
IR_ECO_CORES := 4
$(IR_ECO_RESULTS)/6_final.gds: $(STAMPS)/ir_eco.md5 $(if $(filter base closed,$(IR_ECO_BASE)),$(VARIANTS)/$(IR_ECO_BASE)/6_final.gds)
	@for file in 1_2_yosys.v 6_final.odb 6_final.sdc; do \
	  if [ ! -f $(IR_ECO_SOURCE)/$$file ]; then \
	    echo "eco: no $(IR_ECO_SOURCE)/$$file. Build the $(IR_ECO_BASE) variant, or name another with IR_ECO_BASE."; \
	    exit 1; \
	  fi; \
	done
	$(call eco_copy,$(IR_ECO_SOURCE),$(IR_ECO_RESULTS),eco)
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(IR_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_ir_eco
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(IR_ECO_CORES) do-6_report do-gds
	cp $(IR_ECO_RESULTS)/6_1_fill.sdc $(IR_ECO_RESULTS)/6_final.sdc

# The database is written with the GDS
$(IR_ECO_RESULTS)/6_final.odb: $(IR_ECO_RESULTS)/6_final.gds ;

# Draw the virus drop maps before and after the ECO, from the two sign-off runs, on one scale
IR_ECO_BEFORE ?= $(SIGNOFF_RUNS)/addax_vwp-$(IR_ECO_BASE)
IR_ECO_AFTER ?= $(SIGNOFF_RUNS)/addax_vwp_eco
IR_ECO_SCALE_MV ?= 25

ir-eco-maps:
	python3 scripts/ir_maps.py $(IR_ECO_BEFORE) --config signoff/addax_vwp.toml --pictures build/ir/eco/before \
	  --scale-mv $(IR_ECO_SCALE_MV)
	python3 scripts/ir_maps.py $(IR_ECO_AFTER) --config signoff/addax_vwp_eco.toml --pictures build/ir/eco/after \
	  --scale-mv $(IR_ECO_SCALE_MV)
