# IR drop ECO on the routed database
# The ECO adds supply straps and vias where the virus drop maps of the source variant show drop, routes again any
# signal net that the new shapes displace, and writes the ireco variant, which sign-off judges with -D variant=ireco.
# Like the timing ECO, it never rebuilds the source variant (IR_ECO_BASE=r2 serves a kept layout).
IR_ECO_BASE ?= base
IR_ECO_SOURCE = build/flow/results/asap7/addax_vwp/$(IR_ECO_BASE)
IR_ECO_RESULTS := build/flow/results/asap7/addax_vwp/ireco
.PHONY: ir-eco ir-eco-maps

# Threads of the ECO session, which NUM_CORES on make's command line overrides
ir-eco: NUM_CORES = 4
ir-eco:
	@for file in 1_2_yosys.v 6_final.odb 6_final.sdc; do \
	  if [ ! -f $(IR_ECO_SOURCE)/$$file ]; then \
	    echo "ir-eco: no $(IR_ECO_SOURCE)/$$file. Route the $(IR_ECO_BASE) variant, or name another with IR_ECO_BASE."; \
	    exit 1; \
	  fi; \
	done
	rm -rf $(IR_ECO_RESULTS) build/flow/logs/asap7/addax_vwp/ireco build/flow/reports/asap7/addax_vwp/ireco
	mkdir -p $(IR_ECO_RESULTS)
	cp $(IR_ECO_SOURCE)/1_2_yosys.v $(IR_ECO_RESULTS)/
	cp $(IR_ECO_SOURCE)/6_final.odb $(IR_ECO_RESULTS)/6_0_routed.odb
	cp $(IR_ECO_SOURCE)/6_final.sdc $(IR_ECO_RESULTS)/6_0_routed.sdc
	cp $(IR_ECO_SOURCE)/6_final.sdc $(IR_ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=ireco NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_ir_eco
	$(ORFS) FLOW_VARIANT=ireco NUM_CORES=$(NUM_CORES) do-6_report do-gds

# Draw the virus drop maps before and after the ECO, from the two sign-off runs
IR_ECO_BEFORE ?= build/signoff/addax_vwp-$(IR_ECO_BASE)
IR_ECO_AFTER ?= build/signoff/addax_vwp-ireco

ir-eco-maps:
	python3 scripts/ir_maps.py $(IR_ECO_BEFORE) --config signoff/addax_vwp.toml --pictures build/ir/ireco/before
	python3 scripts/ir_maps.py $(IR_ECO_AFTER) --config signoff/addax_vwp.toml --pictures build/ir/ireco/after
