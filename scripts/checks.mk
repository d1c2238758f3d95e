# uses the variables of tools/tools.mk and flow/layout.mk, so it is included after them

CHECKS := build/checks-$(RELEASE)
SLVT_LIMIT_PCT := 28
IR_TOTAL_PCT := 3.0
SCAN_CHAINS := 8
SCAN_PATTERN_BITS := 128

.PHONY: own-checks check-slvt check-ir check-scan check-scan-slice check-scan-top check-clock-slew

# SLVT share of each level and of the flat design
check-slvt:
	@mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --limit-pct $(SLVT_LIMIT_PCT) --expect-failure tests/cases/slvt_bad/share.json
	python3 scripts/slvt_share.py --limit-pct $(SLVT_LIMIT_PCT) --expect-failure tests/cases/slvt_bad/unreadable.json
	python3 scripts/slvt_share.py --limit-pct $(SLVT_LIMIT_PCT) \
	  --slice $(CHECKED_SLICE)/final/stu_slice.v --top $(CHECKED_TOP)/final/fagaras_stu.v | tee $(CHECKS)/slvt.txt; \
	  exit $${PIPESTATUS[0]}

# static IR drop of both levels added per rail, from sign-off runs on the current final DEFs
SIGNOFF_REPORTS = $(wildcard build/signoff*/report.json build/signoff/*/report.json \
  build/*/signoff/report.json build/*/signoff/*/report.json)

check-ir:
	@mkdir -p $(CHECKS)
	for case in over stale unreadable; do \
	  python3 scripts/ir_drop_sum.py --total-pct $(IR_TOTAL_PCT) --expect-failure tests/cases/ir_bad/$$case.json || exit 1; \
	done
	python3 scripts/ir_drop_sum.py --total-pct $(IR_TOTAL_PCT) \
	  --slice-def $(CHECKED_SLICE)/final/stu_slice.def --top-def $(CHECKED_TOP)/final/fagaras_stu.def \
	  $(SIGNOFF_REPORTS) | tee $(CHECKS)/ir.txt; exit $${PIPESTATUS[0]}

# scan shift through every chain of the final netlists, the top with its four slices
SCAN := $(CHECKS)/scan
KIT_LIBERTY = $(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
SCAN_MODELS = $(SCAN)/cells.v tb/cells/ICGx1_ASAP7_75t_L.v models/fakeram_256x64.v models/fakeram_256x128.v \
  models/fakeregfile_128x64.v
SLICE_CHAIN_REPORT = $(SLICE_LAYOUT)/3_place/scan_chains.txt
TOP_CHAIN_REPORT = $(TOP_LAYOUT)/3_place/scan_chains.txt
SLICE_SCAN = --clocks clk --hold scan_en=1 test_mode=1 rst=0
TOP_SCAN = --clocks clk reg_clk --hold scan_en=1 test_mode=1 rst_n=1 reg_rst_n=1 \
  --block-netlist $(CHECKED_SLICE)/final/stu_slice.v --block-report $(SLICE_CHAIN_REPORT) \
  --partitions u_slice0 u_slice1 u_slice2 u_slice3

# the kit's Liberty leaves out the clock gate, whose model comes from tb/cells
$(SCAN)/cells.v: $(KIT_LIBERTY)
	@mkdir -p $(SCAN)
	@test -n "$^" || { echo "no Liberty of the kit under $(PLATFORM_DIR)"; false; }
	$(YOSYS) -q -l $@.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > /dev/null || { tail -5 $@.log; false; }

# $(call scan_shift,level,netlist,chain report,folder,preparation arguments,judging arguments)
define scan_shift
python3 scripts/scan_shift.py prepare $(1) --netlist $(2) --report $(3) --out $(4) \
  --chains $(SCAN_CHAINS) --pattern-bits $(SCAN_PATTERN_BITS) --cells $(SCAN_MODELS) $(5)
$(call simulate_netlist,$(4)/files.f,scan_shift_harness,$(4)/simulation.log)
python3 scripts/scan_shift.py judge --out $(4) --pattern-bits $(SCAN_PATTERN_BITS) $(6) | tee $(4)/result.txt; \
  exit $${PIPESTATUS[0]}
endef

# the broken copy of the slice must fail in exactly the chains that the case names
check-scan-slice: $(SCAN)/cells.v
	$(call scan_shift,stu_slice,$(CHECKED_SLICE)/final/stu_slice.v,$(SLICE_CHAIN_REPORT),$(SCAN)/stu_slice_bad,\
	  $(SLICE_SCAN) --mutate tests/cases/scan_bad/case.json,--expect-failure tests/cases/scan_bad/case.json)
	$(call scan_shift,stu_slice,$(CHECKED_SLICE)/final/stu_slice.v,$(SLICE_CHAIN_REPORT),$(SCAN)/stu_slice,$(SLICE_SCAN),)

check-scan-top: $(SCAN)/cells.v
	$(call scan_shift,fagaras_stu,$(CHECKED_TOP)/final/fagaras_stu.v,$(TOP_CHAIN_REPORT),$(SCAN)/fagaras_stu,$(TOP_SCAN),)

check-scan: check-scan-slice check-scan-top

# slew at every pin of both clock trees on the final layouts, each level, mode and corner in
# a session of its own, against the clock-path limit of the level's SDC
CLOCK_SLEW := $(CHECKS)/clock_slew
CLOCK_SLEW_CORNERS := slow typical fast
clock_slew_env = env $(layout_env) SLICE_VIEWS=$(abspath $(CHECKED_SLICE))/abstract
SLICE_SLEW_SETUP := BUILD_DIR=$(abspath $(CHECKED_SLICE)) SDC_FILES=$(abspath constraints/stu_slice.sdc) \
  SPEF=$(abspath $(CHECKED_SLICE))/handoff/stu_slice_%corner%.spef
TOP_SLEW_SETUP := BUILD_DIR=$(abspath $(CHECKED_TOP)) SDC_FILES=$(abspath constraints/fagaras_stu.sdc) \
  SPEF=$(abspath $(CHECKED_TOP))/final/fagaras_stu.spef

check-clock-slew: $(CHECKED_LAYOUTS)
	python3 scripts/clock_slew.py --expect-failure tests/cases/clock_slew_bad/case.json
	rm -rf $(CLOCK_SLEW) && mkdir -p $(CLOCK_SLEW)
	for level in stu_slice fagaras_stu; do \
	  if [ $$level = stu_slice ]; then setup="$(SLICE_SLEW_SETUP)"; else setup="$(TOP_SLEW_SETUP)"; fi; \
	  for mode in func shift; do \
	    for corner in $(CLOCK_SLEW_CORNERS); do \
	      report=$(abspath $(CLOCK_SLEW))/$${level}_$${mode}_$${corner}; \
	      $(call layout_step,$(clock_slew_env) $$setup DESIGN=$$level SIGNOFF_MODE=$$mode CORNER=$$corner \
	        OUT_FILE=$$report.tsv,flow/clock_slew.tcl,$$report.log) || exit 1; \
	    done; \
	  done; \
	done
	python3 scripts/clock_slew.py --reports $(CLOCK_SLEW) --corners $(CLOCK_SLEW_CORNERS) \
	  --level stu_slice constraints/stu_slice.sdc --level fagaras_stu constraints/fagaras_stu.sdc \
	  | tee $(CLOCK_SLEW)/result.txt; exit $${PIPESTATUS[0]}

# spare cells of both levels, once every broken copy of the slice fails for the reason it names;
# the copies are made from the final DEF in $(CHECKS)/spares_bad. The record and chains are those
# of the placement, and an ECO that takes spares of the slice names its record in SLICE_USED_SPARES.
SPARE_REACH_UM := 25
SPARE_SLVT_REACH_UM := 12
SPARES_BAD := tests/cases/spares_bad
KIT_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_SPARE_LAYOUT = --def $(CHECKED_SLICE)/final/stu_slice.def \
  --lef $(KIT_LEFS) $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TOP_SPARE_LAYOUT = --def $(CHECKED_TOP)/final/fagaras_stu.def \
  --lef $(KIT_LEFS) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(CHECKED_SLICE)/abstract/stu_slice.lef
SLICE_USED_SPARES ?=
SLICE_SPARES = stu_slice $(SLICE_SPARE_LAYOUT) --record $(SLICE_LAYOUT)/3_place/spares.tsv \
  --chains $(SLICE_CHAIN_REPORT) --reach $(SPARE_REACH_UM) \
  --slvt-edges south,north --slvt-macros fakeregfile_128x64 --slvt-reach $(SPARE_SLVT_REACH_UM) \
  $(if $(SLICE_USED_SPARES),--used $(SLICE_USED_SPARES))
TOP_SPARES = fagaras_stu $(TOP_SPARE_LAYOUT) --record $(TOP_LAYOUT)/3_place/spares.tsv \
  --chains $(TOP_CHAIN_REPORT) --reach $(SPARE_REACH_UM) \
  --slvt-edges south --slvt-reach $(SPARE_SLVT_REACH_UM)

.PHONY: check-spares

# dont_touch of the spares, which the DEF does not carry, read from the final database
# $(call spare_flags,design,layout folder,more environment,result without .txt)
spare_flags = rm -f $(4).txt && $(call layout_step,$(layout_env) DESIGN=$(1) BUILD_DIR=$(abspath $(2)) \
  ODB=$(abspath $(2))/final/$(1).odb RESULT=$(abspath $(4)).txt $(3),flow/spare_flags.tcl,$(4).log)
used_spares_env = $(if $(SLICE_USED_SPARES),USED_SPARES=$(abspath $(SLICE_USED_SPARES)))

check-spares: $(CHECKED_LAYOUTS)
	@mkdir -p $(CHECKS)
	rm -rf $(CHECKS)/spares_bad
	python3 scripts/check_spares.py $(SLICE_SPARES) --expect-failure $(SPARES_BAD)/layout.json --work $(CHECKS)/spares_bad
	$(if $(SLICE_USED_SPARES),python3 scripts/check_spares.py $(SLICE_SPARES) --expect-failure $(SPARES_BAD)/used.json \
	  --work $(CHECKS)/spares_bad)
	python3 scripts/check_spares.py $(SLICE_SPARES) --netlist $(CHECKED_SLICE)/final/stu_slice.v \
	  | tee $(CHECKS)/spares_stu_slice.txt; exit $${PIPESTATUS[0]}
	python3 scripts/check_spares.py $(TOP_SPARES) --netlist $(CHECKED_TOP)/final/fagaras_stu.v \
	  | tee $(CHECKS)/spares_fagaras_stu.txt; exit $${PIPESTATUS[0]}
	$(call spare_flags,stu_slice,$(CHECKED_SLICE),BAD_COPY=1 $(used_spares_env),$(CHECKS)/spare_flags_bad)
	grep -q '^FAIL' $(CHECKS)/spare_flags_bad.txt || { echo "FAIL the bad copy passed the dont_touch check"; false; }
	$(call spare_flags,stu_slice,$(CHECKED_SLICE),$(used_spares_env),$(CHECKS)/spare_flags_stu_slice)
	$(call spare_flags,fagaras_stu,$(CHECKED_TOP),,$(CHECKS)/spare_flags_fagaras_stu)
	cat $(CHECKS)/spare_flags_stu_slice.txt $(CHECKS)/spare_flags_fagaras_stu.txt
	! grep -h '^FAIL' $(CHECKS)/spare_flags_stu_slice.txt $(CHECKS)/spare_flags_fagaras_stu.txt

# every own check in turn, each with its log in $(CHECKS), then the flat timing and layout checks
ROOT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_CHECKS := check-slvt check-ir check-scan-slice check-scan-top check-clock-slew \
  reset-check-bad reset-check latency flat-timing check-floorplan check-floorplan-top $(RELEASE_CHECKS)

own-checks:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(ROOT_MAKEFILE) $$target > $(CHECKS)/$$target.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  summary=$$(grep -E '^(PASS|FAIL|N/A) ' $(CHECKS)/$$target.log | tail -1); \
	  printf '%-20s %s  %s\n' $$target $$verdict "$${summary:-$$(tail -1 $(CHECKS)/$$target.log)}"; \
	done; \
	exit $$failed
