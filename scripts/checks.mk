# uses the variables of tools/tools.mk and flow/layout.mk, so it is included after them

CHECKS := build/checks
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
	  --slice $(SLICE_FINAL)/stu_slice.v --top $(TOP_FINAL)/fagaras_stu.v | tee $(CHECKS)/slvt.txt; \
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
	  --slice-def $(SLICE_FINAL)/stu_slice.def --top-def $(TOP_FINAL)/fagaras_stu.def \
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
  --block-netlist $(SLICE_FINAL)/stu_slice.v --block-report $(SLICE_CHAIN_REPORT) \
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
	$(call scan_shift,stu_slice,$(SLICE_FINAL)/stu_slice.v,$(SLICE_CHAIN_REPORT),$(SCAN)/stu_slice_bad,\
	  $(SLICE_SCAN) --mutate tests/cases/scan_bad/case.json,--expect-failure tests/cases/scan_bad/case.json)
	$(call scan_shift,stu_slice,$(SLICE_FINAL)/stu_slice.v,$(SLICE_CHAIN_REPORT),$(SCAN)/stu_slice,$(SLICE_SCAN),)

check-scan-top: $(SCAN)/cells.v
	$(call scan_shift,fagaras_stu,$(TOP_FINAL)/fagaras_stu.v,$(TOP_CHAIN_REPORT),$(SCAN)/fagaras_stu,$(TOP_SCAN),)

check-scan: check-scan-slice check-scan-top

# no measurement of clock-path slew is written, so an SDC that limits it fails here, and the
# search must first find the limit in the bad case
CLOCK_SLEW_LIMIT := '^[^\#]*set_max_transition[^\#]*-clock_path'

check-clock-slew:
	@grep -q -E $(CLOCK_SLEW_LIMIT) tests/cases/clock_slew_bad/limit.sdc \
	  || { echo "FAIL clock slew: the search misses the limit in tests/cases/clock_slew_bad"; false; }
	@if grep -n -E $(CLOCK_SLEW_LIMIT) constraints/*.sdc; then \
	  echo "FAIL clock slew: an SDC limits the clock-path slew, and nothing measures it on the final layout"; false; \
	else \
	  echo "N/A clock slew: no SDC in constraints/ sets set_max_transition -clock_path"; \
	fi

# every own check in turn, each with its log in build/checks, then the flat timing and layout checks
ROOT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_CHECKS := check-slvt check-ir check-scan-slice check-scan-top check-clock-slew \
  flat-timing check-floorplan check-floorplan-top

own-checks:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(ROOT_MAKEFILE) $$target > $(CHECKS)/$$target.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  summary=$$(grep -E '^(PASS|FAIL|N/A) ' $(CHECKS)/$$target.log | tail -1); \
	  printf '%-20s %s  %s\n' $$target $$verdict "$${summary:-$$(tail -1 $(CHECKS)/$$target.log)}"; \
	done; \
	exit $$failed
