SHELL := /bin/bash
comma := ,
.DEFAULT_GOAL := synth-top

include tools/tools.mk

RTL_PACKAGES := rtl/stu_pkg.sv rtl/stu_record_pkg.sv
RTL_SOURCES := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))

SLICE_MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
TOP_MACROS := fakeram_256x64

# The release that the own checks, the bus plan and the hand-off judge. Both grades are laid out
# from synthesis: 1.3 at 1.125 GHz on the RTL with the patches in eco/, and 2.3 at 1.25 GHz with
# spare cells, on that RTL with the patches in eco3/ as well.
RELEASE ?= 1.3
ifeq ($(RELEASE),1.3)
GRADE := 1125
CHECKED_SOURCES := build/eco1/src
SOURCE_COPY := eco-sources
RELEASE_CHECKS := check-bump-map counter-reset-bad counter-reset grade-reset-bad grade-reset grade-reset-netlist
SLICE_CONFIG := stu_slice
BENCH_DESIGN := design.json
TOP_CONFIG := fagaras_stu
GRADE_TITLE := 1.125 GHz grade
BUS_PLAN_DOC := doc/bus_plan.rst
BUDGET_SECTION := Slice port budgets
else ifeq ($(RELEASE),2.3)
GRADE := 1250
SPARES := 1
CHECKED_SOURCES := build/eco3/src
SOURCE_COPY := eco3-sources
RELEASE_CHECKS := check-bump-map counter-reset-bad counter-reset grade-reset-bad grade-reset grade-reset-netlist \
  check-spares
SLICE_CONFIG := stu_slice_1250
BENCH_DESIGN := designs/fagaras_stu_1250.json
TOP_CONFIG := fagaras_stu_1250
GRADE_TITLE := 1.25 GHz grade
BUS_PLAN_DOC := doc/bus_plan_1250.rst
BUDGET_SECTION := 1.25 GHz grade
else
$(error RELEASE is 1.3 or 2.3)
endif
CHECKED_RTL := $(addprefix $(CHECKED_SOURCES)/,$(RTL_SOURCES))

# the locked limits of the slice's configuration, which the own checks read with its budgets
SLICE_LIMITS := signoff/$(SLICE_CONFIG).limits.toml

# each grade is laid out in folders of its own, and the grade with spare cells in folders named so
GRADE_BUILD := build/g$(GRADE)$(if $(SPARES),_spares)
SYNTH_SOURCES = $(CHECKED_RTL)
SYNTH_PATCHES := $(SOURCE_COPY)
CHECKED_SLICE := $(GRADE_BUILD)/stu_slice
CHECKED_TOP := $(GRADE_BUILD)/fagaras_stu
CHECKED_LAYOUTS := final-top handoff-slice $(SOURCE_COPY)

SLICE_SYNTH := build/g$(GRADE)/synth/stu_slice
TOP_SYNTH := $(GRADE_BUILD)/synth/fagaras_stu
SLICE_NETLIST := $(SLICE_SYNTH)/stu_slice.v
TOP_NETLIST := $(TOP_SYNTH)/fagaras_stu.v

include flow/layout.mk
include flow/sources.mk
include flow/bumps.mk
include scripts/checks.mk
include flow/handoff.mk
include tools/sim.mk
include scripts/latency.mk

# The grade's reset test reads the sources of the judged release. Its variables are private, so
# that eco-sources, which it needs, still writes the copy with the 1.1 patches alone.
grade-reset grade-reset-bad: private ECO_SOURCES = $(CHECKED_SOURCES)
grade-reset grade-reset-bad: private ECO_RTL_SOURCES = $(CHECKED_RTL)
grade-reset grade-reset-bad reset-check: $(SOURCE_COPY)

# a step runs again only when the content of its inputs changes; its folder keeps their hash
# $(call when_changed,folder,inputs,command)
define when_changed
@mkdir -p $(1)
@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
if [ "$$(cat $(1)/inputs.sha256 2>/dev/null)" = "$$hash" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  echo "$(1): inputs changed, running"; \
  rm -f $(1)/inputs.sha256 && $(3) && echo "$$hash" > $(1)/inputs.sha256; \
fi
endef

.PHONY: synth-slice synth-top synth-top-early equiv-slice early-slice early-top model check

# synthesis
synth-slice: $(SYNTH_PATCHES)
	$(call when_changed,$(SLICE_SYNTH),$(SYNTH_SOURCES) constraints/stu_slice.sdc $(SYNTH_SCRIPTS),\
	  $(call synthesize,stu_slice,$(SLICE_SYNTH),constraints/stu_slice.sdc,$(SLICE_MACROS),))

# the top is synthesized after the slice is finished, and times its paths into the slices by
# the slice's slow view
synth-top: handoff-slice $(SYNTH_PATCHES)
	$(call when_changed,$(TOP_SYNTH),$(SYNTH_SOURCES) constraints/fagaras_stu.sdc $(SLICE_VIEWS)/stu_slice_slow.lib \
	  $(SYNTH_SCRIPTS),\
	  $(call synthesize,fagaras_stu,$(TOP_SYNTH),constraints/fagaras_stu.sdc,$(TOP_MACROS),stu_slice,\
	    $(SLICE_VIEWS)/stu_slice_slow.lib))

# the early checks of CI come before any slice layout, so that synthesis sees the slice as a
# black box without timing
TOP_EARLY_SYNTH := $(GRADE_BUILD)/synth/fagaras_stu_early
TOP_EARLY_NETLIST := $(TOP_EARLY_SYNTH)/fagaras_stu.v

synth-top-early: $(SYNTH_PATCHES)
	$(call when_changed,$(TOP_EARLY_SYNTH),$(SYNTH_SOURCES) constraints/fagaras_stu.sdc $(SYNTH_SCRIPTS),\
	  $(call synthesize,fagaras_stu,$(TOP_EARLY_SYNTH),constraints/fagaras_stu.sdc,$(TOP_MACROS),stu_slice,))

# equivalence with the RTL, of the synthesized netlist unless another is named
EQUIV_NETLIST ?= $(SLICE_NETLIST)
EQUIV_DIR ?= $(GRADE_BUILD)/equiv/stu_slice

equiv-slice: synth-slice
	$(call when_changed,$(EQUIV_DIR),$(EQUIV_NETLIST) $(SLICE_SYNTH)/inputs.sha256 $(EQUIV_SCRIPTS),\
	  $(call prove_equal,stu_slice,$(EQUIV_NETLIST),$(SLICE_SYNTH)/stages,$(SLICE_MACROS),$(EQUIV_DIR)))

# constraints and taps before routing, on a placed layout where one is named
EARLY_SLICE ?= $(SLICE_NETLIST)
EARLY_TOP ?= $(TOP_EARLY_NETLIST)

early-slice:
	$(if $(filter $(SLICE_NETLIST),$(EARLY_SLICE)),$(MAKE) synth-slice)
	$(SIGNOFF) run signoff/$(SLICE_CONFIG).toml --early $(EARLY_SLICE)

early-top:
	$(if $(filter $(TOP_EARLY_NETLIST),$(EARLY_TOP)),$(MAKE) synth-top-early)
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml --early $(EARLY_TOP)

model:
	$(MAKE) -C model

# every bench run's trace replayed through the reference model, once the bad traces fail as they must
TRACE_BAD_CASES := $(addprefix tests/cases/trace_bad_,order.log sequence.log early.log late.log)

.PHONY: check-traces
check-traces: trace-runs
	python3 $(CHECKED_SOURCES)/model/trace_check.py --expect-failure $(TRACE_BAD_CASES)
	python3 $(CHECKED_SOURCES)/model/trace_check.py $$(cat $(TRACE_DIR)/logs.txt)

# continuous integration: lock and design on every configuration, the bench once for each RTL and
# testbench, mutants and coverage through both levels of the 1.25 GHz grade, and its slice through
# global placement with equivalence and both levels' early checks; the parts all start at once,
# each with its log in $(CI_LOGS)
CI_CONFIGS := stu_slice fagaras_stu stu_slice_1250 fagaras_stu_1250
CI_JOBS ?= 9
CI_LOGS := build/ci
CI_PLACED := build/g1250_spares/stu_slice/3_place

# Every check that simulates builds the testbench of its own, and one build takes about 17 minutes
# of one core, 24 with coverage, so the mutants and coverage of each level go in runs of their own.
# The mutant runs get six cores each, which leaves two for the coverage builds that finish last. A
# slice's bench check runs some of its top's runs on the same testbench and RTL, and its extra
# bench counts only in coverage and mutants, so the bench runs through the top.
# part:configuration:checks:cores
CI_SIGNOFF_RUNS := mutants-top:fagaras_stu_1250:mutants:6 \
  mutants-slice:stu_slice_1250:mutants:6 \
  bench-coverage-top:fagaras_stu_1250:bench,coverage:8 \
  coverage-slice:stu_slice_1250:coverage:5 \
  bench-1.125:fagaras_stu:bench:4
ci_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(CI_SIGNOFF_RUNS))))
CI_SIGNOFF_PARTS := $(foreach run,$(CI_SIGNOFF_RUNS),ci-signoff-$(firstword $(subst :, ,$(run))))
CI_RUNS := $(CI_SIGNOFF_PARTS) ci-layout ci-early-top ci-design
.PHONY: check ci-runs ci-design ci-layout ci-early-top $(CI_SIGNOFF_PARTS)

check:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) check-traces
	$(MAKE) eco-sources eco3-sources
	python3 -m pytest -q $(ECO_SOURCES)/tests/test_model.py
	python3 -m pytest -q $(ECO3_SOURCES)/tests/test_model.py
	$(MAKE) check-bump-sources
	rm -rf $(CI_LOGS)
	$(MAKE) -k -j $(CI_JOBS) --no-print-directory ci-runs

ci-runs: $(CI_RUNS)

# a part's log, its failures, and its verdict with its time
# $(call ci_part,part,commands,lines to print when it passes)
define ci_part
@mkdir -p $(CI_LOGS)
@start=$$(date +%s); \
if { $(2); } > $(CI_LOGS)/$(1).log 2>&1; then \
  status=0; $(if $(3),grep -E '$(3)' $(CI_LOGS)/$(1).log;) \
else \
  status=1; grep -E '^(FAIL|ERROR)' -A3 $(CI_LOGS)/$(1).log || tail -30 $(CI_LOGS)/$(1).log; \
fi; \
echo "$(1): $$(tail -1 $(CI_LOGS)/$(1).log) ($$(($$(date +%s) - start)) s)"; \
exit $$status
endef

$(CI_SIGNOFF_PARTS): ci-signoff-%:
	$(call ci_part,$*,$(SIGNOFF) run signoff/$(call ci_field,$*,2).toml --only $(call ci_field,$*,3) \
	  -j $(call ci_field,$*,4) --out $(CI_LOGS)/$*)

ci-design:
	@mkdir -p $(CI_LOGS)
	@failed=0; \
	for config in $(CI_CONFIGS); do \
	  log=$(CI_LOGS)/design-$$config.log; \
	  start=$$(date +%s); \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design -j 2 --out $(CI_LOGS)/design-$$config > $$log 2>&1 \
	    || { failed=1; grep -E '^(FAIL|ERROR)' -A3 $$log; }; \
	  echo "design-$$config: $$(tail -1 $$log) ($$(($$(date +%s) - start)) s)"; \
	done; \
	exit $$failed

# the part fails if the placement reports no spare cells
ci-layout:
	$(call ci_part,layout,$(MAKE) place-slice RELEASE=2.3 \
	  && grep '^spares:' $(CI_PLACED)/stage.log \
	  && $(MAKE) equiv-slice RELEASE=2.3 EQUIV_NETLIST=$(CI_PLACED)/stu_slice.v \
	  && $(MAKE) early-slice RELEASE=2.3 EARLY_SLICE=$(CI_PLACED)/stu_slice.def \
	  && $(MAKE) check-floorplan RELEASE=2.3,^(spares:|SIGNOFF|PASS .*(utilization|chains)))

ci-early-top:
	$(call ci_part,early-top,$(MAKE) early-top RELEASE=2.3)

# both levels of both grades to GDS from synthesis, the sign-off command on each configuration,
# and the project's own checks and the bus plans of both releases; a failure at one does not stop
# the others, and fails the whole at the end; SIGNOFF_FLAGS can add --record or --release to
# every run
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := stu_slice_1250 fagaras_stu_1250 stu_slice fagaras_stu
SIGNOFF_JOBS ?= 2
SIGNOFF_VERDICTS := build/signoff-verdicts
.PHONY: signoff signoff-runs bus-plan $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

signoff:
	$(MAKE) final-top handoff-slice RELEASE=1.3
	$(MAKE) final-top handoff-slice RELEASE=2.3
	rm -rf $(SIGNOFF_VERDICTS)
	@failed=0; \
	$(MAKE) -j $(SIGNOFF_JOBS) --no-print-directory signoff-runs || failed=1; \
	for release in 1.3 2.3; do \
	  $(MAKE) own-checks RELEASE=$$release || failed=1; \
	  $(MAKE) bus-plan RELEASE=$$release || failed=1; \
	done; \
	exit $$failed

# Two runs go side by side, each with its log in $(SIGNOFF_VERDICTS). A top's run reads the report
# of its slice's run, so it follows that run.
signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  printf '%-20s %s\n' $$config "$$(tail -1 $(SIGNOFF_VERDICTS)/$$config.log)"; \
	  [ "$$(cat $(SIGNOFF_VERDICTS)/$$config.status)" = 0 ] || failed=1; \
	done; \
	exit $$failed

signoff-run-fagaras_stu: signoff-run-stu_slice
signoff-run-fagaras_stu_1250: signoff-run-stu_slice_1250

$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_VERDICTS)
	@$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_VERDICTS)/$*.log 2>&1; \
	  echo $$? > $(SIGNOFF_VERDICTS)/$*.status; \
	  echo "$*: $$(tail -1 $(SIGNOFF_VERDICTS)/$*.log)"

# the bus plan in the documents, from the flat timing run and the routed layouts; the bad
# cases must end as they name, and old wire lists go first, so that none can pass for a new run
BUS_PLAN := build/bus_plan-$(RELEASE)
BUS_PLAN_ARGS := --output $(BUS_PLAN_DOC) --budgets signoff/$(SLICE_CONFIG).toml \
  --limits $(SLICE_LIMITS) --title "Slice buses of the $(GRADE_TITLE)" --budget-section "$(BUDGET_SECTION)"

bus-plan:
	python3 scripts/bus_plan.py --expect-failure tests/cases/bus_plan_bad/case.json
	rm -rf $(BUS_PLAN) && mkdir -p $(BUS_PLAN)
	for level in stu_slice fagaras_stu; do \
	  if [ $$level = stu_slice ]; then folder=$(abspath $(CHECKED_SLICE)); else folder=$(abspath $(CHECKED_TOP)); fi; \
	  $(call layout_step,$(layout_env) DESIGN=$$level BUILD_DIR=$$folder \
	    SLICE_VIEWS=$(abspath $(CHECKED_SLICE))/abstract BUS_PINS='hdr_* copy_* pass_* cfg_* north_*' \
	    OUT_FILE=$(abspath $(BUS_PLAN))/$${level}_wires.tsv,flow/bus_wires.tcl,$(BUS_PLAN)/$${level}_wires.log) \
	    || exit 1; \
	done
	python3 scripts/bus_plan.py $$(git rev-parse --short HEAD) --flat $(FLAT) \
	  --slice-wires $(BUS_PLAN)/stu_slice_wires.tsv --top-wires $(BUS_PLAN)/fagaras_stu_wires.tsv $(BUS_PLAN_ARGS)
