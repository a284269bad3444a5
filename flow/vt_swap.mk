# Threshold-voltage swap on the routed database
# The flow's layout (variant base) meets 850 MHz at SS with too little margin: its slowest paths, from the pending
# records' index registers into the reuse entries' stored indices, pass low and regular Vt buffers and gates. Their
# SLVT twins have the same pins and outline, so the swap needs no placement and no routing (flow/vt_swap.tcl). The
# cells are chosen on the extracted wires of a sign-off run of the parasitics check alone on the flow's layout, at SS
# under the functional and BIST constraints at the 850 MHz period. Hold is then timed at FF in every mode with the
# swaps in place, and each swapped cell on a hold path below the floor is excluded and the choice made again, for at
# most three rounds. Each hold path still below the floor at FF then gets one low Vt cell swapped to its regular Vt
# twin, the data cell nearest its endpoint, where the setup slack through that cell at FF is at least
# VT_SWAP_SLOW_SETUP_PS; the guard then times setup at SS in every mode and stops the stage if these swaps lowered
# the worst slack. In run R21 two port paths, scan_in[13] and scan_in[14] to their first scan flops, held 4.0 and
# 3.6 ps at FF in shift, under the 5 ps margin. The result is variant vt, the base database.
VT_SWAP_SOURCE := $(VARIANTS)/base
VT_SWAP_RESULTS := $(VARIANTS)/vt
VT_SWAP_RUN := $(SIGNOFF_RUNS)/addax_vwp-flow
VT_SWAP_WORK := build/vt_swap
# Setup slack to reach at SS, in ps: the specification's 15 ps margin and 7 ps for the pin capacitance of the twins
VT_SWAP_TARGET_PS ?= 22
# Hold slack below which a path keeps its cells, at FF in ps: the specification's 5 ps margin and 3 ps more
VT_SWAP_HOLD_FLOOR_PS ?= 8
# SLVT share at which the choice stops, below the specification's 35%
VT_SWAP_SLVT_PCT ?= 30
VT_SWAP_PER_ROUND ?= 20
# Setup slack at FF that a path must keep through a cell swapped to regular Vt for hold, in ps
VT_SWAP_SLOW_SETUP_PS ?= 300
VT_SWAP_INPUTS := flow/vt_swap.tcl scripts/kit_liberty.tcl flow/vt_swap.mk constraints/func.sdc constraints/shift.sdc \
  constraints/bist.sdc constraints/core_clock.sdc constraints/core_period.sdc
VT_SWAP_ENV := VT_ODB=$(VT_SWAP_SOURCE)/6_final.odb VT_PARASITICS=$(VT_SWAP_RUN)/parasitics \
  VT_SWAPS=$(VT_SWAP_WORK)/swaps.txt VT_EXCLUDE=$(VT_SWAP_WORK)/exclude.txt VT_TARGET_PS=$(VT_SWAP_TARGET_PS) \
  VT_HOLD_FLOOR_PS=$(VT_SWAP_HOLD_FLOOR_PS) VT_SLVT_PCT=$(VT_SWAP_SLVT_PCT) VT_PER_ROUND=$(VT_SWAP_PER_ROUND) \
  VT_DONT_USE='$(DONT_USE)' CORE_PERIOD_PS=1176 VT_SLOW_SWAPS=$(VT_SWAP_WORK)/slow.txt \
  VT_SLOW_SETUP_PS=$(VT_SWAP_SLOW_SETUP_PS)
# One session of one role, corner and mode; its lines go to the stage's log
vt_swap_session = $(VT_SWAP_ENV) VT_ROLE=$(1) VT_CORNER=$(2) VT_MODE=$(3) openroad -no_splash -threads 8 -exit \
  flow/vt_swap.tcl 2>&1 | grep -v '^\[WARNING' | tee -a $(VT_SWAP_WORK)/vt_swap.log; [ $${PIPESTATUS[0]} -eq 0 ]

.PHONY: vt-swap
vt-swap: $(VT_SWAP_RESULTS)/6_final.gds

# The flow's layout, extracted by sign-off; only its parasitics are used, so its verdict is PARTIAL
$(VT_SWAP_RUN).status: $(VT_SWAP_SOURCE)/6_final.gds $(SIGNOFF_800) signoff/addax_vwp.toml | power-sources
	$(call signoff_run,signoff/addax_vwp.toml,-D variant=base --only parasitics,addax_vwp-flow)

$(VT_SWAP_RESULTS)/6_final.gds: $(STAMPS)/vt_swap.md5 $(VT_SWAP_RUN).status $(VT_SWAP_SOURCE)/6_final.gds
	@if [ "$$(cat $(VT_SWAP_RUN).status)" != 0 ]; then echo "vt-swap: the extraction run $(VT_SWAP_RUN) failed"; exit 1; fi
	@for corner in SS FF; do \
	  test -f $(VT_SWAP_RUN)/parasitics/$$corner.spef || { echo "vt-swap: no $(VT_SWAP_RUN)/parasitics/$$corner.spef"; exit 1; }; \
	done
	@rm -rf $(VT_SWAP_WORK) && mkdir -p $(VT_SWAP_WORK) && : > $(VT_SWAP_WORK)/exclude.txt
	@settled=0; \
	for round in 1 2 3; do \
	  echo "Vt swap: round $$round of the choice" | tee -a $(VT_SWAP_WORK)/vt_swap.log; \
	  : > $(VT_SWAP_WORK)/swaps.txt; \
	  { $(call vt_swap_session,select,SS,func); } || exit 1; \
	  { $(call vt_swap_session,select,SS,bist); } || exit 1; \
	  before=$$(grep -c . $(VT_SWAP_WORK)/exclude.txt); \
	  for mode in func shift bist; do \
	    { $(call vt_swap_session,hold,FF,$$mode); } || exit 1; \
	  done; \
	  if [ "$$(grep -c . $(VT_SWAP_WORK)/exclude.txt)" = "$$before" ]; then settled=1; break; fi; \
	done; \
	if [ $$settled != 1 ]; then echo "vt-swap: hold still excluded new cells after three rounds"; exit 1; fi
	@: > $(VT_SWAP_WORK)/slow.txt; \
	for mode in shift func bist; do \
	  { $(call vt_swap_session,slow,FF,$$mode); } || exit 1; \
	done; \
	for mode in func bist shift; do \
	  { $(call vt_swap_session,guard,SS,$$mode); } || exit 1; \
	done
	$(call eco_copy,$(VT_SWAP_SOURCE),$(VT_SWAP_RESULTS),vt)
	$(ORFS) FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt_swap VT_ROLE=apply \
	  VT_SWAPS=$(CURDIR)/$(VT_SWAP_WORK)/swaps.txt VT_SLOW_SWAPS=$(CURDIR)/$(VT_SWAP_WORK)/slow.txt
	$(ORFS) FLOW_VARIANT=vt do-6_report do-gds
	cp $(VT_SWAP_RESULTS)/6_1_fill.sdc $(VT_SWAP_RESULTS)/6_final.sdc

# The database is written with the GDS
$(VT_SWAP_RESULTS)/6_final.odb: $(VT_SWAP_RESULTS)/6_final.gds ;
