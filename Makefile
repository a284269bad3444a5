# Addax-VWP build

WINDOW_DEPTH ?= 32
FLOW_VARIANT ?= base
SHELL := /bin/bash

# Flow settings that the platform would overwrite
# DFFHQx4 has no scan twin, so synthesis must not use it. ICG cells stay usable for the instantiated clock gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
        FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 WINDOW_DEPTH=$(WINDOW_DEPTH) DONT_USE_CELLS='$(DONT_USE)'

RESULTS := build/flow/results/asap7/addax_vwp/$(FLOW_VARIANT)
REPORTS := build/flow/reports/asap7/addax_vwp/$(FLOW_VARIANT)
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/flow.sdc constraints/core_clock.sdc constraints/core_period.sdc
OPENROAD := openroad -no_splash -threads 8 -exit
VARIANTS := build/flow/results/asap7/addax_vwp
SIGNOFF_RUNS := build/signoff

.PHONY: synth floorplan place cts route final signoff early model ci test check-floorplan check-fails \
        vt-share units power-sources outline clean

# Stages
# Each stage reruns when its inputs or its own scripts change, and throws away only its own results first.
synth: $(RESULTS)/1_synth.odb
	@$(MAKE) --no-print-directory units
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Content stamps of each stage's inputs
# A stage depends on the checksum of its inputs, not on their dates, so that a checkout laid anew over a kept
# build folder reruns only the stages whose inputs really changed.
STAMPS := build/flow/stamps/$(FLOW_VARIANT)
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS := $(FLOW_SDC) flow/floorplan.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := flow/place.mk flow/scan_stitch.tcl flow/port_buffers.tcl flow/port_buffer_insert.tcl
CTS_INPUTS := flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/skew_balance.tcl flow/scan_restitch.tcl flow/shift_hold.tcl constraints/shift.sdc constraints/core_period.sdc
ROUTE_INPUTS := flow/route.mk flow/route.tcl
FINAL_INPUTS := flow/final_report.tcl

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@{ echo WINDOW_DEPTH=$(WINDOW_DEPTH); cat $($(shell echo $* | tr a-z A-Z)_INPUTS); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.md5
	@mkdir -p $(@D)
	@echo $(WINDOW_DEPTH) > $(RESULTS)/window_depth
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.md5
	$(ORFS) clean_place
	$(ORFS) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.md5
	$(ORFS) clean_cts
	$(ORFS) cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_SDC=$(CURDIR)/constraints/shift.sdc

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.md5
	$(ORFS) clean_route
	$(ORFS) route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.md5
	$(ORFS) clean_finish
	$(ORFS) finish

# Print the cells of each unit
units:
	@echo "Cells by unit at WINDOW_DEPTH=$$(cat $(RESULTS)/window_depth), counting submodules and macros:"
	@awk '/=== design hierarchy ===/ {shown = 1} shown && /wires/ {exit} \
	  shown && /^ +[0-9]+ +[0-9.E+]+ [a-z]/ {sub(/.*\./, "", $$3); printf "  %-18s %8d cells %10.1f um2\n", $$3, $$1, $$2}' \
	  $(REPORTS)/synth_stat.txt

# Start an ECO variant from a copy of its source variant's routed database
# $(1) is the source's results folder, $(2) the ECO's, $(3) the ECO's variant name.
eco_copy = rm -rf $(2) build/flow/logs/asap7/addax_vwp/$(3) build/flow/reports/asap7/addax_vwp/$(3) && mkdir -p $(2) \
  && cp $(1)/1_2_yosys.v $(2)/ && cp $(1)/6_final.odb $(2)/6_0_routed.odb && cp $(1)/6_final.sdc $(2)/6_0_routed.sdc \
  && cp $(1)/6_final.sdc $(2)/6_1_fill.sdc

# IR ECO and hand-off views
include flow/vt_swap.mk flow/ir_eco.mk flow/views.mk

# Show that the Vt swap stops on a list that names a cell with another master than the database gives it
# The first swap of the stage is reversed, so that it names the SLVT twin as the cell's present master.
.PHONY: vt-swap-fails-on-bad-input
vt-swap-fails-on-bad-input:
	@test -s $(VT_SWAP_WORK)/swaps.txt || { echo "vt-swap: no swap to spoil in $(VT_SWAP_WORK)/swaps.txt; run make vt-swap"; exit 1; }
	@rm -rf build/vt_swap_spoiled && mkdir -p build/vt_swap_spoiled
	@set -- $$(head -1 $(VT_SWAP_WORK)/swaps.txt); echo "$$1 $$3 $$2" > build/vt_swap_spoiled/swaps.txt; \
	$(VT_SWAP_ENV) VT_SWAPS=build/vt_swap_spoiled/swaps.txt VT_EXCLUDE=build/vt_swap_spoiled/exclude.txt VT_ROLE=hold \
	  VT_CORNER=FF VT_MODE=func openroad -no_splash -threads 4 -exit flow/vt_swap.tcl 2>&1 | grep -v '^\[WARNING' \
	  | tee build/vt_swap_spoiled/spoiled.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q -x -F "VT SWAP FAIL: $$1 is a $$2, not the $$3 that build/vt_swap_spoiled/swaps.txt swaps" \
	  build/vt_swap_spoiled/spoiled.log; then \
	  echo "vt swap did not stop on the spoiled swap of $$1"; exit 1; \
	fi; \
	echo "vt swap stopped on the spoiled swap of $$1, as it must"

# Show that the guard stops the Vt swap when regular Vt swaps lower the worst setup slack
# The spoiled list turns every SLVT swap of the stage into a regular Vt cell, which gives back the slack that the
# swaps bought on the slowest functional paths.
.PHONY: vt-guard-fails-on-bad-input
vt-guard-fails-on-bad-input:
	@test -s $(VT_SWAP_WORK)/swaps.txt || { echo "vt-guard: no swap to spoil in $(VT_SWAP_WORK)/swaps.txt; run make vt-swap"; exit 1; }
	@rm -rf build/vt_guard_spoiled && mkdir -p build/vt_guard_spoiled
	@awk '{slow = $$3; sub(/_SL$$/, "_R", slow); print $$1, $$3, slow}' $(VT_SWAP_WORK)/swaps.txt > build/vt_guard_spoiled/slow.txt
	@$(VT_SWAP_ENV) VT_SLOW_SWAPS=build/vt_guard_spoiled/slow.txt VT_ROLE=guard VT_CORNER=SS VT_MODE=func \
	  openroad -no_splash -threads 4 -exit flow/vt_swap.tcl 2>&1 | grep -v '^\[WARNING' | tee build/vt_guard_spoiled/spoiled.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q "^VT SWAP FAIL: the regular Vt swaps lower the worst setup slack in func at SS" \
	  build/vt_guard_spoiled/spoiled.log; then \
	  echo "vt guard did not stop on regular Vt twins of the SLVT swaps"; exit 1; \
	fi; \
	echo "vt guard stopped on regular Vt twins of the SLVT swaps, as it must"

# Sign-off
# make signoff is the release run. It builds the flow's layout (variant base), extracts its parasitics in a sign-off
# run of the parasitics check alone, swaps the cells of its slowest paths to SLVT (variant vt, the base database),
# builds the IR ECO on that (variant eco, the ECO database), runs sign-off on the base and ECO databases, writes the
# hand-off views of the ECO database, and runs the project's own checks on both signed databases. The ECO database is
# handed over for both speed grades. It is signed off at 800 MHz (signoff/addax_vwp_eco.toml) and at 850 MHz
# (signoff/addax_vwp_850.toml), each once plainly and once with --release, since sign-off takes no --record with
# --release. The own checks whose result depends on the core clock run again at 850 MHz. Each step reruns only when
# its inputs changed.
# SIGNOFF_ARGS=--record writes the figures of the base, ECO and 850 MHz runs into runs/signoff.csv. These three runs
# wait for each other on a lock, since each rewrites that file; the other runs take no --record and start as soon as
# their inputs exist, so make -j3 signoff runs up to three steps side by side.
SIGNOFF_ARGS ?=
COMMA := ,
.PHONY: signoff signoff-base signoff-eco signoff-eco-release signoff-850 signoff-850-vt signoff-850-release own-checks-base \
        own-checks-eco own-checks-850

signoff: $(SIGNOFF_RUNS)/addax_vwp-vt.status build/checks/vt/summary.txt \
  $(SIGNOFF_RUNS)/addax_vwp_eco.status $(SIGNOFF_RUNS)/addax_vwp_eco-release.status build/checks/eco/summary.txt \
  $(SIGNOFF_RUNS)/addax_vwp_850.status $(SIGNOFF_RUNS)/addax_vwp_850-release.status \
  build/checks/addax_vwp_850/summary.txt
	@scripts/release_verdicts.sh $^

signoff-base: $(SIGNOFF_RUNS)/addax_vwp-vt.status
signoff-eco: $(SIGNOFF_RUNS)/addax_vwp_eco.status
signoff-850: $(SIGNOFF_RUNS)/addax_vwp_850.status
signoff-850-release: $(SIGNOFF_RUNS)/addax_vwp_850-release.status
signoff-eco-release: $(SIGNOFF_RUNS)/addax_vwp_eco-release.status
signoff-850-vt: $(SIGNOFF_RUNS)/addax_vwp_850-vt.status
own-checks-base: build/checks/vt/summary.txt
own-checks-eco: build/checks/eco/summary.txt
own-checks-850: build/checks/addax_vwp_850/summary.txt

# A sign-off run writes its exit status beside its folder, so that the chain goes on past a failing run and the
# verdicts are judged at the end. 0 is PASS, OPEN or PARTIAL, 1 FAIL, 2 ERROR.
signoff_run = mkdir -p $(SIGNOFF_RUNS); signoff run $(1) -j 8 $(2) --out $(SIGNOFF_RUNS)/$(3); \
  echo $$? > $(SIGNOFF_RUNS)/$(3).status
signoff_record_run = mkdir -p $(SIGNOFF_RUNS); flock $(SIGNOFF_RUNS)/.lock signoff run $(1) -j 8 $(2) \
  --out $(SIGNOFF_RUNS)/$(3); echo $$? > $(SIGNOFF_RUNS)/$(3).status
SIGNOFF_800 := signoff/addax_vwp.limits.toml signoff/addax_vwp.common.toml signoff/addax_vwp.modes.toml
SIGNOFF_850 := signoff/addax_vwp_850.limits.toml signoff/addax_vwp.common.toml signoff/addax_vwp_850.modes.toml \
  signoff/addax_vwp.eco_database.toml signoff/addax_vwp_850.toml
# The release runs take no --record: sign-off refuses it with --release, since a release compares with the record
RELEASE_ARGS := $(filter-out --record,$(SIGNOFF_ARGS)) --release

$(SIGNOFF_RUNS)/addax_vwp-vt.status: $(VARIANTS)/vt/6_final.gds $(SIGNOFF_800) signoff/addax_vwp.toml \
  signoff/pending | power-sources
	@if [ "$(FLOW_VARIANT)" != base ]; then echo "signoff: the release chain starts from FLOW_VARIANT=base"; exit 1; fi
	$(call signoff_record_run,signoff/addax_vwp.toml,-D variant=vt $(SIGNOFF_ARGS),addax_vwp-vt)

$(SIGNOFF_RUNS)/addax_vwp_eco.status: $(VARIANTS)/eco/6_final.gds $(VIEWS_ABSTRACT) $(VIEWS_LIB) $(SIGNOFF_800) \
  signoff/addax_vwp.eco_database.toml signoff/addax_vwp_eco.toml signoff/pending | power-sources
	$(call signoff_record_run,signoff/addax_vwp_eco.toml,$(SIGNOFF_ARGS),addax_vwp_eco)

$(SIGNOFF_RUNS)/addax_vwp_eco-release.status: $(SIGNOFF_RUNS)/addax_vwp_eco.status
	$(call signoff_run,signoff/addax_vwp_eco.toml,$(RELEASE_ARGS),addax_vwp_eco-release)

$(SIGNOFF_RUNS)/addax_vwp_850.status: $(VARIANTS)/eco/6_final.gds $(VIEWS_ABSTRACT) $(VIEWS_LIB) $(SIGNOFF_850) \
  signoff/pending | power-sources
	$(call signoff_record_run,signoff/addax_vwp_850.toml,$(SIGNOFF_ARGS),addax_vwp_850)

# Power and drop of the base database at 850 MHz
# The own checks at 850 MHz draw the drop maps before and after the IR ECO, both from the 850 MHz configuration's
# power run. This runs its power and IR checks alone on the base database. Its drop fails, as at 800 MHz, and the IR
# ECO is its fix, so the verdict of this run is not judged.
$(SIGNOFF_RUNS)/addax_vwp_850-vt.status: $(VARIANTS)/vt/6_final.gds $(SIGNOFF_850) | power-sources
	$(call signoff_run,signoff/addax_vwp_850.toml,-D variant=vt --only power$(COMMA)ir,addax_vwp_850-vt)

$(SIGNOFF_RUNS)/addax_vwp_850-release.status: $(SIGNOFF_RUNS)/addax_vwp_850.status
	$(call signoff_run,signoff/addax_vwp_850.toml,$(RELEASE_ARGS),addax_vwp_850-release)

# Show that the verdicts fail on a FAIL run, a --release run that is only OPEN, own checks that failed at either
# speed grade, and a summary without its count
# Each spoiled input must be named in the output, so that a failure for another reason does not count.
.PHONY: release-verdicts-fail-on-bad-input
release-verdicts-fail-on-bad-input:
	@rm -rf build/checks/spoiled_release && mkdir -p build/checks/spoiled_release/run build/checks/spoiled_release/own
	@echo 1 > build/checks/spoiled_release/run.status
	@echo '{"verdict": "FAIL"}' > build/checks/spoiled_release/run/report.json
	@printf 'PASS skew\nFAIL scan-sim (spoiled)\nOWN CHECKS spoiled: 1 failed\n' > build/checks/spoiled_release/own/summary.txt
	@mkdir -p build/checks/spoiled_release/cut && printf 'PASS skew\n' > build/checks/spoiled_release/cut/summary.txt
	@mkdir -p build/checks/spoiled_release/release && echo 0 > build/checks/spoiled_release/release.status
	@echo '{"verdict": "OPEN", "release": true}' > build/checks/spoiled_release/release/report.json
	@mkdir -p build/checks/spoiled_release/clock
	@printf 'FAIL workload-power (spoiled)\nOWN CHECKS eco with addax_vwp_850: 1 failed\n' > build/checks/spoiled_release/clock/summary.txt
	@scripts/release_verdicts.sh build/checks/spoiled_release/run.status build/checks/spoiled_release/own/summary.txt \
	  build/checks/spoiled_release/cut/summary.txt build/checks/spoiled_release/release.status \
	  build/checks/spoiled_release/clock/summary.txt | tee build/checks/spoiled_release/verdicts.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q '^RELEASE: run: SIGNOFF FAIL (exit status 1)$$' build/checks/spoiled_release/verdicts.log \
	  || ! grep -q '^  FAIL scan-sim (spoiled)$$' build/checks/spoiled_release/verdicts.log \
	  || ! grep -q '^RELEASE: release: SIGNOFF OPEN with --release (exit status 0)$$' build/checks/spoiled_release/verdicts.log \
	  || ! grep -q '^RELEASE: OWN CHECKS eco with addax_vwp_850: 1 failed$$' build/checks/spoiled_release/verdicts.log \
	  || ! grep -q '^  FAIL workload-power (spoiled)$$' build/checks/spoiled_release/verdicts.log \
	  || ! grep -q 'cut/summary.txt ends without a count of failed checks$$' build/checks/spoiled_release/verdicts.log; then \
	  echo "release verdicts did not fail on each spoiled input"; exit 1; \
	fi; \
	echo "release verdicts failed on each spoiled input, as they must"

# The project's own checks on a signed database, after its sign-off run, whose parasitics they read
build/checks/vt/summary.txt: $(SIGNOFF_RUNS)/addax_vwp-vt.status
	scripts/own_checks.sh vt $(SIGNOFF_RUNS)/addax_vwp-vt signoff/addax_vwp.toml

build/checks/eco/summary.txt: $(SIGNOFF_RUNS)/addax_vwp_eco.status
	scripts/own_checks.sh eco $(SIGNOFF_RUNS)/addax_vwp_eco signoff/addax_vwp_eco.toml $(SIGNOFF_RUNS)/addax_vwp-vt

# Show that the own checks fail, before any check runs, on a configuration whose modes give two core clock periods
.PHONY: own-checks-fail-on-bad-input
own-checks-fail-on-bad-input:
	@mkdir -p build/checks
	@printf 'include = ["signoff/addax_vwp.modes.toml", "signoff/addax_vwp_850.modes.toml"]\n' \
	  > build/checks/spoiled_period.toml
	@scripts/own_checks.sh --clock-only eco $(SIGNOFF_RUNS)/addax_vwp_850 build/checks/spoiled_period.toml \
	  | tee build/checks/spoiled_period.log; \
	if ! grep -q '^FAIL period (the core clock period of build/checks/spoiled_period.toml cannot be read)$$' \
	  build/checks/spoiled_period.log || ! grep -q '^OWN CHECKS eco with spoiled_period: 1 failed$$' build/checks/spoiled_period.log \
	  || grep -q '^PASS ' build/checks/spoiled_period.log; then \
	  echo "own checks did not fail on the two core clock periods"; exit 1; \
	fi; \
	echo "own checks failed on the two core clock periods, as they must"

# At 850 MHz only the checks that depend on the core clock run again, on the same database, with the power of the
# 850 MHz configuration's own runs
build/checks/addax_vwp_850/summary.txt: $(SIGNOFF_RUNS)/addax_vwp_850.status $(SIGNOFF_RUNS)/addax_vwp_850-vt.status
	scripts/own_checks.sh --clock-only eco $(SIGNOFF_RUNS)/addax_vwp_850 signoff/addax_vwp_850.toml \
	  $(SIGNOFF_RUNS)/addax_vwp_850-vt

early: $(RESULTS)/3_place.odb
	signoff run signoff/addax_vwp.toml -j 8 -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb --out build/signoff/addax_vwp.early

# Derive the outline from the synthesized cells with their scan twins
# It prints the lines of flow/floorplan.mk, which are set by hand at RTL freeze.
outline: $(RESULTS)/2_floorplan.odb
	OUTLINE_ODB=$(RESULTS)/2_1_floorplan.odb $(OPENROAD) scripts/outline.tcl

# Write the bump feed points into the sign-off configuration
power-sources: $(RESULTS)/2_floorplan.odb
	CHECK_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/power_sources.tcl

model:
	protocol/run_models.sh

# Project checks
FLOORPLAN_ODB ?= $(RESULTS)/3_place.odb
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Show that both checks fail on a spoiled copy of the placed database
check-fails: $(RESULTS)/3_place.odb
	CHECK_ODB=$(RESULTS)/3_place.odb SPOILED_ODB=build/check/spoiled.odb $(OPENROAD) scripts/spoil_floorplan.tcl
	@for check in check_floorplan vt_share; do \
	  if CHECK_ODB=build/check/spoiled.odb $(OPENROAD) scripts/$$check.tcl; then \
	    echo "$$check passed a spoiled database"; exit 1; \
	  fi; \
	  echo "$$check failed on the spoiled database, as it must"; \
	done

VT_ODB ?= $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/6_final.odb))
vt-share: $(RESULTS)/3_place.odb
	CHECK_ODB=$(VT_ODB) $(OPENROAD) scripts/vt_share.tcl

# Simulate the scan chains and the reset
.PHONY: scan-sim reset-sim checks-fail-on-bad-input-sim
NETLIST_ODB ?= $(firstword $(shell ls -t $(RESULTS)/6_final.odb $(RESULTS)/3_place.odb 2>/dev/null))
RESET_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v $(RESULTS)/1_2_yosys.v))

scan-sim:
	python3 scripts/scan_shift_sim.py --odb '$(NETLIST_ODB)' --work build/checks/scan

reset-sim:
	python3 scripts/reset_x_sim.py --work build/checks/reset $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST))

# Show that both simulations fail on a spoiled input
# Each must fail with status 1 and name the spoiled chain or output, so that a failure for another reason
# does not count.
checks-fail-on-bad-input-sim:
	@mkdir -p build/checks
	@for spoil in scan-input scan-enable; do \
	  python3 scripts/scan_shift_sim.py --odb '$(NETLIST_ODB)' --work build/checks/scan_$$spoil --spoil $$spoil \
	    | tee build/checks/scan_$$spoil.log; \
	  if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q '^SCAN SHIFT FAIL: chain 5 ' build/checks/scan_$$spoil.log; then \
	    echo "scan shift simulation did not fail on chain 5 with its $$spoil spoiled"; exit 1; \
	  fi; \
	  echo "scan shift simulation failed with its $$spoil spoiled, as it must"; \
	done
	@python3 scripts/reset_x_sim.py --work build/checks/reset_spoiled --spoil unreset-output \
	  | tee build/checks/reset_spoiled.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q '^RESET X FAIL: .*irq_error unknown in .* to cycle 20 after reset' \
	  build/checks/reset_spoiled.log; then \
	  echo "reset simulation did not fail on the unreset irq_error"; exit 1; \
	fi; \
	echo "reset simulation failed on the unreset irq_error, as it must"

# Plant a stuck bit in each macro and run the BIST on the RTL and on the netlist
# With no netlist the second part fails rather than being left out.
.PHONY: bist-faults bist-faults-fail-on-bad-input

bist-faults:
	@status=0; \
	python3 scripts/bist_fault_sim.py --work build/checks/bist_faults/rtl || status=1; \
	if [ -n '$(RESET_NETLIST)' ]; then \
	  python3 scripts/bist_fault_sim.py --work build/checks/bist_faults/netlist --netlist '$(RESET_NETLIST)' || status=1; \
	else \
	  echo "BIST FAULTS FAIL: cannot run, no netlist $(RESULTS)/6_final.v or $(RESULTS)/1_2_yosys.v"; status=1; \
	fi; \
	exit $$status

# Show that the BIST fault simulation fails on a design with one mismatch line cut, in the RTL and in the netlist
# It must fail with status 1 and name that macro alone as missed, so that a failure for another reason does not count.
bist-faults-fail-on-bad-input:
	@mkdir -p build/checks/bist_faults_spoiled
	@for design in rtl netlist; do \
	  if [ $$design = rtl ]; then netlist=; elif [ -n '$(RESET_NETLIST)' ]; then netlist='--netlist $(RESET_NETLIST)'; \
	  else echo "no netlist $(RESULTS)/6_final.v or $(RESULTS)/1_2_yosys.v to spoil"; exit 1; fi; \
	  python3 scripts/bist_fault_sim.py --work build/checks/bist_faults_spoiled/$$design --spoil cut-mismatch $$netlist \
	    | tee build/checks/bist_faults_spoiled/$$design.log; \
	  if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q -E '^BIST FAULTS FAIL: spoiled (RTL|netlist) run, 9 of 10 planted faults raise bist_fail, missed u_return_map\.u_return_bank2\.u_macro$$' \
	    build/checks/bist_faults_spoiled/$$design.log; then \
	    echo "bist fault simulation did not fail on the cut mismatch line of u_return_bank2 in the $$design"; exit 1; \
	  fi; \
	  echo "bist fault simulation failed on the cut mismatch line of u_return_bank2 in the $$design, as it must"; \
	done

# Measure the clock skew at both corners
.PHONY: skew skew-fails-on-bad-input
SKEW_ODB ?= $(firstword $(shell ls -t $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb 2>/dev/null))
# Set to a sign-off run's parasitics folder to time the tree on extracted wires
SKEW_PARASITICS ?=

skew:
	SKEW_ODB='$(SKEW_ODB)' SKEW_PARASITICS='$(SKEW_PARASITICS)' openroad -no_splash -threads 4 -exit scripts/clock_skew.tcl

# Show that the skew check fails on one register clocked late
# It must fail on the skew with that register as the latest pin at both corners, so that a failure for another
# reason, or the tree's own skew, does not count.
skew-fails-on-bad-input:
	@mkdir -p build/checks/skew
	@rm -f build/checks/skew/spoiled.odb
	SKEW_ODB='$(SKEW_ODB)' SPOILED_ODB=build/checks/skew/spoiled.odb openroad -no_splash -threads 4 -exit \
	  scripts/spoil_clock_skew.tcl | tee build/checks/skew/spoil.log; [ $${PIPESTATUS[0]} -eq 0 ]
	@register=$$(sed -n 's/^Delaying the clock of \(.*\) by .*/\1/p' build/checks/skew/spoil.log); \
	SKEW_ODB=build/checks/skew/spoiled.odb openroad -no_splash -threads 4 -exit scripts/clock_skew.tcl \
	  | tee build/checks/skew/spoiled.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || [ -z "$$register" ] \
	  || ! grep -q '^CLOCK SKEW FAIL: .* above the limit of 80 ps at slow and fast ' build/checks/skew/spoiled.log \
	  || [ $$(awk '/latest pins/ {getline; print}' build/checks/skew/spoiled.log | grep -c -F " $$register/CLK") -ne 2 ]; then \
	  echo "clock skew check did not fail on the late clock of $$register"; exit 1; \
	fi; \
	echo "clock skew check failed on the late clock of $$register, as it must"

# Compare the standard-cell power of the virus and the sustained workloads on the final netlist
.PHONY: workload-power workload-power-fails-on-bad-input
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(RESULTS)/6_final.spef

workload-power:
	python3 scripts/workload_power.py --odb '$(POWER_ODB)' --spef '$(POWER_SPEF)' --work build/power --threads 4

# Show that the comparison fails when an idle run stands in for the virus run, and when the bench's clock is not
# the constraints' period
# It must fail on the comparison itself, so that a failure for another reason does not count.
workload-power-fails-on-bad-input:
	@mkdir -p build/power
	@python3 scripts/workload_power.py --odb '$(POWER_ODB)' --spef '$(POWER_SPEF)' --work build/power --threads 4 \
	  --spoil idle-virus | tee build/power/spoiled.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q '^WORKLOAD POWER FAIL: idle_virus .* mW not above sustained .* mW (standard cells)$$' \
	  build/power/spoiled.log; then \
	  echo "workload power check did not fail on the idle virus run"; exit 1; \
	fi; \
	echo "workload power check failed on the idle virus run, as it must"
	@CORE_PERIOD_PS=1176 python3 scripts/workload_power.py --odb '$(POWER_ODB)' --spef '$(POWER_SPEF)' --work build/power \
	  --threads 4 --spoil bench-period | tee build/power/spoiled_period.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q "^WORKLOAD POWER FAIL: the virus run's clock of 1.235 ns is not the constraints' 1176 ps$$" \
	  build/power/spoiled_period.log; then \
	  echo "workload power check did not fail on the bench clock 5% off the constraints' period"; exit 1; \
	fi; \
	echo "workload power check failed on the bench clock 5% off the constraints' period, as it must"

# Draw the static IR maps of a sign-off run
IR_RUN ?= build/signoff/addax_vwp-$(FLOW_VARIANT)
IR_CONFIG ?= signoff/addax_vwp.toml
IR_PICTURES ?= build/ir
.PHONY: ir-maps ir-maps-fails-on-bad-input

ir-maps:
	python3 scripts/ir_maps.py $(IR_RUN) --config $(IR_CONFIG) --pictures $(IR_PICTURES) $(IR_MAPS_ARGS)

# Show that the maps fail on a left-out or corrupted rail file, and on a configuration that gives a setting twice
ir-maps-fails-on-bad-input:
	@mkdir -p build/ir
	@python3 scripts/ir_maps.py $(IR_RUN) --pictures build/ir/spoiled --spoil drop | tee build/ir/spoil_drop.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q '^IR MAPS FAIL: no .*/ir/VSS\.voltage\.csv$$' build/ir/spoil_drop.log; then \
	  echo "ir maps did not fail on the left-out VSS file"; exit 1; \
	fi; \
	echo "ir maps failed on the left-out VSS file, as they must"
	@python3 scripts/ir_maps.py $(IR_RUN) --pictures build/ir/spoiled --spoil corrupt | tee build/ir/spoil_corrupt.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q "^IR MAPS FAIL: .*/ir/VDD\.voltage\.csv line [0-9]*: '0\.69x' is not a number" build/ir/spoil_corrupt.log; then \
	  echo "ir maps did not fail on the corrupted VDD line"; exit 1; \
	fi; \
	echo "ir maps failed on the corrupted VDD line, as they must"
	@printf 'include = ["$(IR_CONFIG)", "signoff/addax_vwp.common.toml"]\n' > build/ir/spoiled_twice.toml
	@python3 scripts/ir_maps.py $(IR_RUN) --config build/ir/spoiled_twice.toml --pictures build/ir/spoiled \
	  | tee build/ir/spoil_twice.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || ! grep -q '^IR MAPS FAIL: signoff/addax_vwp.common.toml gives \(design\|power.sources\) again$$' \
	  build/ir/spoil_twice.log; then \
	  echo "ir maps did not fail on the configuration that includes the shared settings twice"; exit 1; \
	fi; \
	echo "ir maps failed on the configuration that includes the shared settings twice, as they must"

# List the nets nearest the slew limit at each corner, on a sign-off run's extracted wires
.PHONY: slew-nearest hold-buffers
SLEW_ODB ?= $(RESULTS)/6_final.odb
SLEW_PARASITICS ?= build/signoff/addax_vwp-$(FLOW_VARIANT)/parasitics

slew-nearest:
	@for corner in SS TT FF; do \
	  SLEW_CORNER=$$corner SLEW_ODB='$(SLEW_ODB)' SLEW_PARASITICS='$(SLEW_PARASITICS)' \
	    openroad -no_splash -threads 4 -exit scripts/slew_nearest.tcl 2>&1 | grep -v '^\[WARNING' \
	    | sed -n '/^Corner /,$$p;/^SLEW LISTING FAIL/p'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done

# List the setup endpoints by class at SS, and the worst three paths, for each mode of the core clock
# CORE_PERIOD_PS sets the period of the speed grade (constraints/core_period.sdc).
.PHONY: setup-classes
CLASSES_ODB ?= $(RESULTS)/6_final.odb
CLASSES_PARASITICS ?= build/signoff/addax_vwp-$(FLOW_VARIANT)/parasitics

setup-classes:
	@for mode in func bist; do \
	  CLASSES_MODE=$$mode CLASSES_PATHS=$$([ $$mode = func ] && echo 1 || echo 0) CLASSES_ODB='$(CLASSES_ODB)' \
	    CLASSES_PARASITICS='$(CLASSES_PARASITICS)' openroad -no_splash -threads 4 -exit scripts/setup_classes.tcl 2>&1 \
	    | grep -v '^\[WARNING' | sed -n '/^Mode /,$$p;/^SETUP LISTING FAIL/p'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done

# Count the hold buffers by the pins they delay, and the scan steps between clock leaves
HOLD_ODB ?= $(firstword $(shell ls -t $(RESULTS)/6_final.odb $(RESULTS)/4_cts.odb 2>/dev/null))

hold-buffers:
	HOLD_ODB='$(HOLD_ODB)' openroad -no_splash -threads 4 -exit scripts/hold_buffers.tcl

# Count the scan steps by their clock skew and by the clock term of their hold check at FF, against the hold cells
# on them, on a sign-off run's extracted wires
.PHONY: scan-step-skew
scan-step-skew:
	STEP_CORNER=FF STEP_ODB='$(SLEW_ODB)' STEP_PARASITICS='$(SLEW_PARASITICS)' \
	  openroad -no_splash -threads 4 -exit scripts/scan_step_skew.tcl 2>&1 | grep -v '^\[WARNING'; \
	  exit $${PIPESTATUS[0]}

# Continuous integration
ci:
	scripts/ci_steps.sh

test: ci

clean:
	rm -rf build/flow build/signoff build/check

FORCE:
