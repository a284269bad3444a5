# IR drop ECO on the routed database
# The ECO adds supply straps and vias where the virus drop maps of the base database (variant vt) show drop,
# routes again any signal net that the new shapes displace, and writes the eco variant, which
# signoff/addax_vwp_eco.toml judges. make eco then compares the two databases net by net. Like the Vt swap, it
# never rebuilds its source variant, so make eco IR_ECO_BASE=r2 serves a layout kept under another variant name.
IR_ECO_BASE ?= vt
IR_ECO_SOURCE = $(VARIANTS)/$(IR_ECO_BASE)
IR_ECO_RESULTS := $(VARIANTS)/eco
IR_ECO_INPUTS := flow/eco.tcl flow/eco_grid.tcl flow/eco_route.tcl flow/port_buffer_insert.tcl
.PHONY: eco ir-eco-maps
eco: $(IR_ECO_RESULTS)/6_final.gds eco-net-compare

# Threads of the ECO session
IR_ECO_CORES := 4

# Nets that the ECO routes again, listed by its route step
# The list starts empty, since the route step does not run when no net needs it.
IR_ECO_ROUTED := build/flow/reports/asap7/addax_vwp/eco/6_0_ir_eco_routed.txt

# Drivers to resize, from the base variant's sign-off parasitics at SS and TT, without the modes' case analysis
IR_ECO_RESIZES := build/eco/resizes.txt
IR_ECO_SIGNOFF := $(SIGNOFF_RUNS)/addax_vwp-$(IR_ECO_BASE)
$(IR_ECO_RESIZES): $(IR_ECO_SIGNOFF).status scripts/slew_nearest.tcl scripts/kit_liberty.tcl constraints/core_clock.sdc
	@mkdir -p $(dir $@) && : > $@.part
	@for corner in SS TT; do \
	  SLEW_CORNER=$$corner SLEW_ODB=$(IR_ECO_SOURCE)/6_final.odb SLEW_PARASITICS=$(IR_ECO_SIGNOFF)/parasitics \
	    SLEW_SDC=constraints/core_clock.sdc SLEW_RESIZES=$@.$$corner \
	    openroad -no_splash -threads 4 -exit scripts/slew_nearest.tcl 2>&1 | grep -v '^\[WARNING' \
	    | sed -n '/^Corner /,$$p;/^Resize /p;/^SLEW LISTING FAIL/p'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] && [ -f $@.$$corner ] || exit 1; \
	  cat $@.$$corner >> $@.part; \
	done
	@mv $@.part $@

$(IR_ECO_RESULTS)/6_final.gds: $(STAMPS)/ir_eco.md5 $(IR_ECO_RESIZES) $(if $(filter base vt,$(IR_ECO_BASE)),$(VARIANTS)/$(IR_ECO_BASE)/6_final.gds)
	@for file in 1_2_yosys.v 6_final.odb 6_final.sdc; do \
	  if [ ! -f $(IR_ECO_SOURCE)/$$file ]; then \
	    echo "eco: no $(IR_ECO_SOURCE)/$$file. Build the $(IR_ECO_BASE) variant, or name another with IR_ECO_BASE."; \
	    exit 1; \
	  fi; \
	done
	$(call eco_copy,$(IR_ECO_SOURCE),$(IR_ECO_RESULTS),eco)
	mkdir -p $(dir $(IR_ECO_ROUTED)) && : > $(IR_ECO_ROUTED)
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(IR_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_ir_eco \
	  ECO_ROUTED_NETS=$(CURDIR)/$(IR_ECO_ROUTED) ECO_RESIZES=$(CURDIR)/$(IR_ECO_RESIZES)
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

# Compare the start and ECO databases net by net
# Only the nets that the ECO's route step lists, and signal nets that the router rewires beside them, may change their
# shapes; every other net, each clock net included, keeps its shapes and rule marks.
IR_ECO_COMPARE := ECO_COMPARE_START=$(IR_ECO_SOURCE)/6_final.odb ECO_COMPARE_ROUTED=$(IR_ECO_ROUTED) \
  openroad -no_splash -threads 4 -exit scripts/eco_net_compare.tcl
.PHONY: eco-net-compare eco-net-compare-fails-on-bad-input

eco-net-compare: $(IR_ECO_RESULTS)/6_final.gds
	@mkdir -p build/eco
	@ECO_COMPARE_ECO=$(IR_ECO_RESULTS)/6_final.odb $(IR_ECO_COMPARE) | tee build/eco/net_compare.txt; \
	exit $${PIPESTATUS[0]}

# Show that the comparison fails on a copy of the ECO database in which one clock net lost its rule marks, and on one
# in which a signal net away from every routed net lost its wires
# Each must fail on that net alone, so that a failure for another reason does not count.
eco-net-compare-fails-on-bad-input: $(IR_ECO_RESULTS)/6_final.gds
	@mkdir -p build/eco
	@rm -f build/eco/spoiled.odb build/eco/spoiled_wires.odb
	@ECO_COMPARE_ECO=$(IR_ECO_RESULTS)/6_final.odb ECO_COMPARE_SPOIL=build/eco/spoiled.odb $(IR_ECO_COMPARE) \
	  | tee build/eco/spoil.log; [ $${PIPESTATUS[0]} -eq 0 ]
	@net=$$(sed -n 's/^Stripping the [0-9]* rule marks of clock net //p' build/eco/spoil.log); \
	ECO_COMPARE_ECO=build/eco/spoiled.odb $(IR_ECO_COMPARE) | tee build/eco/spoiled.txt; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || [ -z "$$net" ] || [ $$(grep -c '^ECO NET COMPARE FAIL:' build/eco/spoiled.txt) -ne 1 ] \
	  || ! grep -q -x -F "ECO NET COMPARE FAIL: nets not routed again that lost or changed rule marks (1): $$net" \
	  build/eco/spoiled.txt; then \
	  echo "eco net compare did not fail on the rule marks of $$net"; exit 1; \
	fi; \
	echo "eco net compare failed on the rule marks of $$net, as it must"
	@ECO_COMPARE_ECO=$(IR_ECO_RESULTS)/6_final.odb ECO_COMPARE_SPOIL=build/eco/spoiled_wires.odb \
	  ECO_COMPARE_SPOIL_KIND=wires $(IR_ECO_COMPARE) | tee build/eco/spoil_wires.log; [ $${PIPESTATUS[0]} -eq 0 ]
	@net=$$(sed -n 's/^Taking the wires off signal net //p' build/eco/spoil_wires.log); \
	ECO_COMPARE_ECO=build/eco/spoiled_wires.odb $(IR_ECO_COMPARE) | tee build/eco/spoiled_wires.txt; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || [ -z "$$net" ] \
	  || [ $$(grep -c '^ECO NET COMPARE FAIL:' build/eco/spoiled_wires.txt) -ne 1 ] \
	  || ! grep -q -x -F "ECO NET COMPARE FAIL: nets not routed again whose shapes changed away from every routed net (1): $$net" \
	  build/eco/spoiled_wires.txt; then \
	  echo "eco net compare did not fail on the wires of $$net"; exit 1; \
	fi; \
	echo "eco net compare failed on the wires of $$net, as it must"
