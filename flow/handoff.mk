# uses the variables of tools/tools.mk and flow/layout.mk, so it is included after them

HANDOFF := build/handoff-$(RELEASE)
HANDOFF_RUN := $(HANDOFF)/run
HANDOFF_CHECK := build/handoff-check-$(RELEASE)
HANDOFF_LEVELS := stu_slice fagaras_stu
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SLICES := 4

handoff_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) THREADS=$(THREADS) $(if $(GRADE),GRADE=$(GRADE))
handoff_env_stu_slice = $(handoff_env) DESIGN=stu_slice BUILD_DIR=$(abspath $(CHECKED_SLICE)) \
  SDC_FILES=$(abspath constraints/stu_slice.sdc)
handoff_env_fagaras_stu = $(handoff_env) DESIGN=fagaras_stu BUILD_DIR=$(abspath $(CHECKED_TOP)) \
  SDC_FILES=$(abspath constraints/fagaras_stu.sdc) SLICE_VIEWS=$(abspath $(CHECKED_SLICE))/abstract

.PHONY: handoff check-handoff

# the spare list of each level comes from its final DEF, in a release with spare cells; where an
# ECO took spares, each row says whether the spare is free or used, with the nets the ECO made
spare_list_stu_slice = $(SLICE_SPARE_LAYOUT) $(if $(SLICE_USED_SPARES),--used $(SLICE_USED_SPARES))
spare_list_fagaras_stu = $(TOP_SPARE_LAYOUT) $(if $(SLICE_USED_SPARES),--mark-use)
check_spare_lists = $(if $(SPARES),$(foreach level,$(HANDOFF_LEVELS), \
  python3 scripts/check_spares.py $(level) $(spare_list_$(level)) --verify-list $(HANDOFF)/$(level)/$(level)_spares.tsv \
    > $(HANDOFF_CHECK)/$(level)/spare_list.txt || failed=1;))

# In a release with spare cells, each level's dont_touch flags go with the netlist as a script,
# since the final database is not handed off.
handoff_layout_stu_slice = $(CHECKED_SLICE)
handoff_layout_fagaras_stu = $(CHECKED_TOP)
dont_touch_settings = $(if $(SPARES),$(foreach level,$(HANDOFF_LEVELS),\
  $(call spare_flags,$(level),$(handoff_layout_$(level)),$(if $(filter stu_slice,$(level)),$(used_spares_env)) \
    WRITE_SETTINGS=$(abspath $(HANDOFF))/$(level)/$(level)_dont_touch.tcl,$(HANDOFF_RUN)/$(level)_dont_touch) &&))

# constraints of each mode and the pin table of one level
# $(call handoff_level,design)
define handoff_level
for mode in $(HANDOFF_MODES); do \
  $(call layout_step,$(handoff_env_$(1)) SIGNOFF_MODE=$$mode OUT_DIR=$(abspath $(HANDOFF))/$(1),flow/handoff.tcl,\
    $(HANDOFF_RUN)/$(1)_$$mode.log) || exit 1; \
done
$(call layout_step,$(handoff_env_$(1)) PIN_FILE=$(abspath $(HANDOFF))/$(1)/$(1)_pins.csv,flow/pin_table.tcl,\
  $(HANDOFF_RUN)/$(1)_pins.log)
endef

# views of both levels from the final layouts, with the first-copy latency through each slice on
# the RTL and the final netlists, and a spare list of each level where it has spare cells. The
# slice's LEF, Liberty, netlist and parasitics are the files that the top was built with.
handoff: $(CHECKED_LAYOUTS) latency
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS)) $(HANDOFF_RUN)
	cp $(CHECKED_SLICE)/abstract/stu_slice.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(CHECKED_SLICE)/abstract/stu_slice_$(corner).lib) \
	  $(CHECKED_SLICE)/handoff/stu_slice.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(CHECKED_SLICE)/handoff/stu_slice_$(corner).spef) \
	  $(HANDOFF)/stu_slice/
	cp $(CHECKED_TOP)/final/fagaras_stu.gds $(CHECKED_TOP)/final/fagaras_stu.v $(HANDOFF)/fagaras_stu/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(CHECKED_TOP)/final/fagaras_stu.spef $(HANDOFF)/fagaras_stu/fagaras_stu_$$corner.spef || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call layout_step,$(handoff_env_fagaras_stu) CORNER=$$corner OUT_DIR=$(abspath $(HANDOFF))/fagaras_stu \
	    RUN_DIR=$(abspath $(HANDOFF_RUN)),flow/handoff_views.tcl,$(HANDOFF_RUN)/fagaras_stu_$$corner.log) || exit 1; \
	done
	$(call handoff_level,stu_slice)
	$(call handoff_level,fagaras_stu)
	cp $(BUS_PLAN_DOC) $(HANDOFF)/
	cp $(LATENCY)/result.txt $(HANDOFF)/first_copy_latency.txt
	cp $(SLICE_CHAIN_REPORT) $(HANDOFF)/stu_slice/stu_slice_scan_chains.txt
	cp $(TOP_CHAIN_REPORT) $(HANDOFF)/fagaras_stu/fagaras_stu_scan_chains.txt
	$(if $(SPARES),$(foreach level,$(HANDOFF_LEVELS),\
	  python3 scripts/check_spares.py $(level) $(spare_list_$(level)) --write-list $(HANDOFF)/$(level)/$(level)_spares.tsv &&) true)
	$(dont_touch_settings) true
	python3 scripts/handoff_manifest.py $(HANDOFF) --corners $(HANDOFF_CORNERS)

HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_BAD_PATH := $(abspath $(HANDOFF_BAD))
HANDOFF_BAD_CORNERS := slow typical
HANDOFF_BAD_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
HANDOFF_BLACK_BOXES := ^fake(ram|regfile)_

# sessions that read the views back
check_env = $(handoff_env) BUILD_DIR=$(abspath $(HANDOFF_CHECK))
link_lefs_stu_slice = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
link_libs_stu_slice = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
link_lefs_fagaras_stu = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(abspath $(HANDOFF))/stu_slice/stu_slice.lef
link_libs_fagaras_stu = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
  $(abspath $(HANDOFF))/stu_slice/stu_slice_%corner%.lib

# $(call check_layout,design,folder,LEF,Liberty,corners,pin file,netlist,link LEFs,result)
check_layout = $(call layout_step,$(check_env) DESIGN=$(1) LEF=$(strip $(3)) LIBERTY=$(strip $(4)) \
  CORNERS='$(strip $(5))' PINS=$(strip $(6)) NETLIST=$(strip $(7)) LINK_LEFS='$(strip $(8))' \
  RESULT=$(abspath $(2))/$(strip $(9)).txt,flow/check_handoff_layout.tcl,$(2)/$(strip $(9)).log)

# $(call check_timing,design,folder,netlist,SPEF,SDC,link LEFs,link Liberty,result)
check_timing = $(call layout_step,$(check_env) DESIGN=$(1) SIGNOFF_MODE=$$mode CORNER=$$corner \
  NETLIST=$(strip $(3)) SPEF=$(strip $(4)) SDC=$(strip $(5)) LINK_LEFS='$(strip $(6))' LINK_LIBS='$(strip $(7))' \
  RESULT=$(abspath $(2))/$(strip $(8)).txt REPORT=$(abspath $(2))/$(strip $(8)).rpt,flow/check_handoff_timing.tcl,\
  $(2)/$(strip $(8)).log)

# An ECO release hands off the pins and abstracts of the layouts that it was built on. Their pin
# tables, and the top's abstract, which only the hand-off writes, are made again from those
# layouts by the same scripts; the slice's abstract is its view for the top.
HANDOFF_KEPT := $(HANDOFF_CHECK)/kept
kept_layout_stu_slice = $(SLICE_LAYOUT)
kept_layout_fagaras_stu = $(TOP_LAYOUT)
kept_lef_stu_slice = $(SLICE_VIEWS)/stu_slice.lef
kept_lef_fagaras_stu = $(HANDOFF_KEPT)/fagaras_stu.lef
kept_views = mkdir -p $(HANDOFF_KEPT) \
  $(foreach level,$(HANDOFF_LEVELS),&& $(call layout_step,$(handoff_env) DESIGN=$(level) \
    BUILD_DIR=$(abspath $(kept_layout_$(level))) PIN_FILE=$(abspath $(HANDOFF_KEPT))/$(level)_pins.csv,\
    flow/pin_table.tcl,$(HANDOFF_KEPT)/$(level)_pins.log)) \
  && $(call layout_step,$(handoff_env) DESIGN=fagaras_stu BUILD_DIR=$(abspath $(TOP_LAYOUT)) CORNER=slow \
    SDC_FILES=$(abspath constraints/fagaras_stu.sdc) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
    OUT_DIR=$(abspath $(HANDOFF_KEPT)) RUN_DIR=$(abspath $(HANDOFF_KEPT)),flow/handoff_views.tcl,\
    $(HANDOFF_KEPT)/fagaras_stu_views.log)

# $(call same_pins,level,pin file,kept pin file)
same_pins = if LC_ALL=C sort $(2) | cmp -s - <(LC_ALL=C sort $(3)); then \
  echo "PASS kept-pins $(1): $(notdir $(2)) has the $$(($$(wc -l < $(3)) - 1)) pins of $(kept_layout_$(1))"; \
  else echo "FAIL kept-pins $(1): $(notdir $(2)) differs from the pin table of $(kept_layout_$(1))"; false; fi

# $(call same_lef,level,LEF,kept LEF,log)
same_lef = if python3 flow/same_abstract.py $(3) $(2) > $(4) 2>&1; then \
  echo "PASS kept-lef $(1): $(notdir $(2)) has the pins, outline and obstructions of $(kept_layout_$(1))"; \
  else echo "FAIL kept-lef $(1): $$(tail -1 $(4))"; false; fi

# each level's pins and abstract against its layouts
# $(call check_kept,level)
check_kept = $(call same_pins,$(1),$$folder/$(1)_pins.csv,$(HANDOFF_KEPT)/$(1)_pins.csv) \
    > $(HANDOFF_CHECK)/$(1)/kept_pins.txt || failed=1; \
  $(call same_lef,$(1),$$folder/$(1).lef,$(kept_lef_$(1)),$(HANDOFF_CHECK)/$(1)/kept_lef.log) \
    > $(HANDOFF_CHECK)/$(1)/kept_lef.txt || failed=1;

# each level's dont_touch settings against its final database
# $(call check_dont_touch,level)
check_dont_touch = $(call spare_flags,$(1),$(handoff_layout_$(1)),$(if $(filter stu_slice,$(1)),$(used_spares_env)) \
    CHECK_SETTINGS=$$folder/$(1)_dont_touch.tcl,$(HANDOFF_CHECK)/$(1)/dont_touch) || failed=1;

# Bad case of a release with spare cells: the settings with one line left out.
dont_touch_bad_case = sed 2d $(HANDOFF)/stu_slice/stu_slice_dont_touch.tcl > $(HANDOFF_CHECK)/bad/stu_slice_dont_touch.tcl \
  && $(call spare_flags,stu_slice,$(CHECKED_SLICE),$(used_spares_env) \
    CHECK_SETTINGS=$(abspath $(HANDOFF_CHECK))/bad/stu_slice_dont_touch.tcl,$(HANDOFF_CHECK)/bad/dont_touch) \
  && grep '^FAIL stu_slice dont-touch-file' $(HANDOFF_CHECK)/bad/dont_touch.txt

# Bad cases of an ECO release: a used spare listed as free, a pin moved in the pin file and a pin
# shape moved in the slice's abstract.
kept_bad_cases = python3 scripts/check_spares.py stu_slice $(spare_list_stu_slice) \
    --expect-failure $(SPARES_BAD)/list_used.json --work $(HANDOFF_CHECK)/bad/spares \
  && sed '2s/[^,]*$$/0.000/' $(HANDOFF)/stu_slice/stu_slice_pins.csv > $(HANDOFF_CHECK)/bad/stu_slice_pins.csv \
  && ! $(call same_pins,stu_slice,$(HANDOFF_CHECK)/bad/stu_slice_pins.csv,$(HANDOFF_KEPT)/stu_slice_pins.csv) \
  && sed '0,/RECT  0.216 130.623/s//RECT  0.217 130.623/' $(HANDOFF)/stu_slice/stu_slice.lef \
    > $(HANDOFF_CHECK)/bad/stu_slice.lef \
  && python3 flow/same_abstract.py --expect-failure $(kept_lef_stu_slice) $(HANDOFF_CHECK)/bad/stu_slice.lef

# every view read back as its user reads it, LEF and Liberty in a layout session, netlist,
# parasitics and constraints in a timing session for each mode and corner, the GDS in KLayout, and
# each spare list against its final DEF. The bad cases must fail in exactly the checks that they
# name before the hand-off is judged.
check-handoff: handoff
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)/bad $(addprefix $(HANDOFF_CHECK)/,$(HANDOFF_LEVELS))
	$(if $(SLICE_USED_SPARES),$(kept_views))
	if $(call check_layout,handoff_bad,$(HANDOFF_CHECK)/bad,$(HANDOFF_BAD_PATH)/handoff_bad.lef,\
	  $(HANDOFF_BAD_PATH)/handoff_bad_%corner%.lib,$(HANDOFF_BAD_CORNERS),$(HANDOFF_BAD_PATH)/handoff_bad_pins.csv,\
	  $(HANDOFF_BAD_PATH)/handoff_bad.v,$(HANDOFF_BAD_LEFS),layout); then \
	  echo "the bad case passed the layout read-back"; exit 1; \
	fi
	mode=func; for corner in $(HANDOFF_BAD_CORNERS); do \
	  if $(call check_timing,handoff_bad,$(HANDOFF_CHECK)/bad,$(HANDOFF_BAD_PATH)/handoff_bad.v,\
	    $(HANDOFF_BAD_PATH)/handoff_bad_$$corner.spef,$(HANDOFF_BAD_PATH)/handoff_bad_func.sdc,$(HANDOFF_BAD_LEFS),,\
	    timing_$$corner); then echo "the bad case passed the timing read-back at $$corner"; exit 1; fi; \
	done
	sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $(HANDOFF_CHECK)/bad/layout.txt \
	  $(foreach corner,$(HANDOFF_BAD_CORNERS),$(HANDOFF_CHECK)/bad/timing_$(corner).txt) | LC_ALL=C sort \
	  | diff - $(HANDOFF_BAD)/failing.txt || { echo "the bad case failed other checks than it names"; false; }
	$(KLAYOUT_PYTHON) scripts/check_gds.py --expect-failure $(HANDOFF_BAD)/gds.json
	$(if $(SPARES),python3 scripts/check_spares.py stu_slice $(spare_list_stu_slice) \
	  --expect-failure $(SPARES_BAD)/list.json --work $(HANDOFF_CHECK)/bad/spares)
	$(if $(SPARES),$(dont_touch_bad_case))
	$(if $(SLICE_USED_SPARES),$(kept_bad_cases))
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  folder=$(abspath $(HANDOFF))/$(level); \
	  $(call check_layout,$(level),$(HANDOFF_CHECK)/$(level),$$folder/$(level).lef,$$folder/$(level)_%corner%.lib,\
	    $(HANDOFF_CORNERS),$$folder/$(level)_pins.csv,$$folder/$(level).v,$(link_lefs_$(level)),layout) || failed=1; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      $(call check_timing,$(level),$(HANDOFF_CHECK)/$(level),$$folder/$(level).v,$$folder/$(level)_$$corner.spef,\
	        $$folder/$(level)_$$mode.sdc,$(link_lefs_$(level)),$(link_libs_$(level)),$${mode}_$$corner) || failed=1; \
	    done; \
	  done; \
	  $(if $(SPARES),$(call check_dont_touch,$(level))) \
	  $(if $(SLICE_USED_SPARES),$(call check_kept,$(level)))) \
	$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF)/fagaras_stu/fagaras_stu.gds --top fagaras_stu --block stu_slice \
	  --count $(HANDOFF_SLICES) --lef $(HANDOFF)/fagaras_stu/fagaras_stu.lef $(HANDOFF)/stu_slice/stu_slice.lef \
	  --black-boxes '$(HANDOFF_BLACK_BOXES)' --result $(HANDOFF_CHECK)/fagaras_stu/gds.txt \
	  > $(HANDOFF_CHECK)/fagaras_stu/gds.log 2>&1 || failed=1;$(check_spare_lists) \
	cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECK)/$(level)/*.txt) > $(HANDOFF_CHECK)/result.txt; \
	grep '^FAIL' $(HANDOFF_CHECK)/result.txt; \
	checks=$$(grep -c '^PASS\|^FAIL' $(HANDOFF_CHECK)/result.txt); \
	failures=$$(grep -c '^FAIL' $(HANDOFF_CHECK)/result.txt); \
	if [ $$failed = 0 ] && [ $$failures = 0 ]; then \
	  echo "PASS check-handoff: $$checks checks of $(words $(HANDOFF_LEVELS)) levels"; \
	else \
	  echo "FAIL check-handoff: $$failures of $$checks checks failed, or a session did not finish"; exit 1; \
	fi
