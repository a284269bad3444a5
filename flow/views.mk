# Hand-off views
# make views writes the views of one routed variant into build/views/VARIANT. The Liberty models, the abstract
# and the pin order are kept in the repository; the rest stays in the build folder.

VIEWS_VARIANT ?= eco
VIEWS_ODB ?= build/flow/results/asap7/addax_vwp/$(VIEWS_VARIANT)/6_final.odb
# A sign-off run folder whose parasitics/ the views take instead of their own extraction
VIEWS_PARASITICS ?=
VIEWS_OUT := build/views/$(VIEWS_VARIANT)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift bist
VIEWS_COMMON := scripts/views/common.tcl scripts/kit_liberty.tcl

# Each session keeps its log, and prints its lines without the Liberty warnings
VIEWS_ENV := VIEWS_VARIANT=$(VIEWS_VARIANT) VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT)
views_session = mkdir -p $(VIEWS_OUT)/logs; $(VIEWS_ENV) $(2) openroad -no_splash -threads 4 -exit $(1) 2>&1 \
  | tee $(VIEWS_OUT)/logs/$(3).log | grep -v '^\[WARNING'; exit $${PIPESTATUS[0]}

VIEWS_ABSTRACT := $(addprefix $(VIEWS_OUT)/,addax_vwp.lef addax_vwp.v addax_vwp.pg.v addax_vwp_pins.csv)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/addax_vwp_$(corner).spef)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lib/addax_vwp_$(corner).lib)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/sdc/addax_vwp_$(mode)_$(corner).sdc))

.PHONY: views views-check views-fail-on-bad-input views-force

views: $(VIEWS_OUT)/addax_vwp.gds $(VIEWS_ABSTRACT) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC)
	@echo "Views of $(VIEWS_ODB) are in $(VIEWS_OUT), with parasitics $$(cat $(VIEWS_OUT)/spef/source.txt)"

# Layout
# The flow streams the GDS with the database, so the views copy it rather than depend on the flow's own rule.
$(VIEWS_OUT)/addax_vwp.gds: $(VIEWS_ODB)
	@mkdir -p $(@D)
	@test -f $(<D)/6_final.gds || { echo "VIEWS FAIL: no 6_final.gds beside $<"; exit 1; }
	cp $(<D)/6_final.gds $@

# Abstract, netlists and pin order
$(VIEWS_ABSTRACT) &: $(VIEWS_ODB) scripts/views/write_abstract.tcl $(VIEWS_COMMON)
	@$(call views_session,scripts/views/write_abstract.tcl,,abstract)

# Parasitics
# The source of the parasitics is kept in a file of its own, so that a change of VIEWS_PARASITICS rebuilds them.
$(VIEWS_OUT)/spef/source.txt: views-force
	@mkdir -p $(@D)
	@echo "$(if $(VIEWS_PARASITICS),copied from $(VIEWS_PARASITICS)/parasitics,extracted by extract_parasitics \
	  with the platform's rcx_patterns.rules)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views-force:

$(VIEWS_SPEF) &: $(VIEWS_ODB) $(VIEWS_OUT)/spef/source.txt scripts/views/extract.tcl $(VIEWS_COMMON)
ifneq ($(VIEWS_PARASITICS),)
	@for corner in $(VIEWS_CORNERS); do \
	  test -f $(VIEWS_PARASITICS)/parasitics/$$corner.spef \
	    || { echo "VIEWS FAIL: no $(VIEWS_PARASITICS)/parasitics/$$corner.spef"; exit 1; }; \
	  cp $(VIEWS_PARASITICS)/parasitics/$$corner.spef $(VIEWS_OUT)/spef/addax_vwp_$$corner.spef; \
	  echo "Copied $(VIEWS_PARASITICS)/parasitics/$$corner.spef"; \
	done
else
	@$(call views_session,scripts/views/extract.tcl,,extract)
endif

# Timing models, one session a corner
# With several corners loaded in one session, a fast model gets slow clock-to-output delays.
$(VIEWS_OUT)/lib/addax_vwp_%.lib: $(VIEWS_OUT)/spef/addax_vwp_%.spef $(VIEWS_ODB) constraints/func.sdc \
  constraints/core_clock.sdc scripts/views/write_model.tcl $(VIEWS_COMMON)
	@$(call views_session,scripts/views/write_model.tcl,VIEWS_CORNER=$*,model_$*)

# Constraints of each mode at each corner
define views_sdc_rule
$(VIEWS_OUT)/sdc/addax_vwp_$(1)_$(2).sdc: $(VIEWS_OUT)/spef/addax_vwp_$(2).spef $(VIEWS_ODB) constraints/$(1).sdc \
  constraints/core_clock.sdc scripts/views/write_sdc.tcl $(VIEWS_COMMON)
	@$$(call views_session,scripts/views/write_sdc.tcl,VIEWS_MODE=$(1) VIEWS_CORNER=$(2),sdc_$(1)_$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

# Check of the timing models
# The block is timed at each corner under the model's own conditions, and each model must agree within 5 ps.
$(VIEWS_OUT)/check/port_timing_%.csv: $(VIEWS_OUT)/spef/addax_vwp_%.spef $(VIEWS_ODB) constraints/func.sdc \
  constraints/core_clock.sdc scripts/views/port_timing.tcl $(VIEWS_COMMON)
	@$(call views_session,scripts/views/port_timing.tcl,VIEWS_CORNER=$* VIEWS_PORT_TIMING=$@,port_timing_$*)

views-check: $(VIEWS_LIB) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/check/port_timing_$(corner).csv)
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  python3 scripts/views/compare_liberty.py --corner $$corner --model $(VIEWS_OUT)/lib/addax_vwp_$$corner.lib \
	    --port-timing $(VIEWS_OUT)/check/port_timing_$$corner.csv | tee $(VIEWS_OUT)/check/compare_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Show that the check fails on a model with one arc shifted by 30 ps
# It must fail on exactly that arc, so that a failure for another reason does not count.
views-fail-on-bad-input: $(VIEWS_OUT)/lib/addax_vwp_SS.lib $(VIEWS_OUT)/check/port_timing_SS.csv
	@mkdir -p $(VIEWS_OUT)/check/spoiled
	python3 scripts/views/spoil_model.py --model $(VIEWS_OUT)/lib/addax_vwp_SS.lib \
	  --out $(VIEWS_OUT)/check/spoiled/addax_vwp_SS.lib --pin idx_valid --timing-type setup_rising \
	  --table rise_constraint --shift 30
	@python3 scripts/views/compare_liberty.py --corner SS --model $(VIEWS_OUT)/check/spoiled/addax_vwp_SS.lib \
	  --port-timing $(VIEWS_OUT)/check/port_timing_SS.csv | tee $(VIEWS_OUT)/check/spoiled/compare_SS.log; \
	if [ $${PIPESTATUS[0]} -ne 1 ] || [ $$(grep -c '^  idx_valid ' $(VIEWS_OUT)/check/spoiled/compare_SS.log) -ne 1 ] \
	  || ! grep -q '^VIEWS CHECK FAIL: SS, 1 of [0-9]* values .*: idx_valid setup rise: .*(+30\.00 ps)$$' \
	  $(VIEWS_OUT)/check/spoiled/compare_SS.log; then \
	  echo "views check did not fail on the shifted setup arc of idx_valid"; exit 1; \
	fi; \
	echo "views check failed on the shifted setup arc of idx_valid, as it must"

# Copy the views that the repository keeps
# Sign-off of the ECO database holds the committed copies to a fresh build ([[rebuilt]]), so run this after a change
# of the ECO database and commit the result.
.PHONY: views-commit
views-commit: $(VIEWS_OUT)/addax_vwp.lef $(VIEWS_OUT)/addax_vwp_pins.csv $(VIEWS_LIB)
	@if [ "$(VIEWS_VARIANT)" != eco ]; then echo "views-commit: the repository keeps the views of variant eco"; exit 1; fi
	mkdir -p views
	cp $(VIEWS_OUT)/addax_vwp.lef $(VIEWS_OUT)/addax_vwp_pins.csv $(VIEWS_LIB) views/
