# release 1.1, a functional ECO of the slice on the routed layouts of release 1.0; the
# release 1.0 sources stay as they are, and the patches in eco/ are applied to a copy
# uses the variables of the root Makefile and flow/layout.mk, so it is included after them

ECO := build/eco1
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests
ECO_RTL_SOURCES := $(addprefix $(ECO_SOURCES)/,$(RTL_SOURCES))

.PHONY: eco-sources eco-synth-slice

# the patched copy, made again whenever a patch or a copied file changes
eco-sources:
	$(call when_changed,$(ECO_SOURCES),$(ECO_PATCHES) \
	  $$(find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort),\
	  rm -rf $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) \
	  && cp -r $(ECO_COPIED) $(ECO_SOURCES)/ \
	  && find $(ECO_SOURCES) -name __pycache__ -prune -exec rm -rf {} + \
	  && for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done)

# the patched RTL through the same synthesis as release 1.0
ECO_SLICE_SYNTH := $(ECO)/synth/stu_slice
ECO_SLICE_NETLIST := $(ECO_SLICE_SYNTH)/stu_slice.v

eco-synth-slice: eco-sources
	$(MAKE) --no-print-directory synth-slice RTL_SOURCES="$(ECO_RTL_SOURCES)" SLICE_SYNTH=$(ECO_SLICE_SYNTH)

# the slice: the patch goes into the routed 1.0 database, which then takes the 1.0 finishing
# and view steps in a folder of its own
ECO_SLICE_LAYOUT := $(ECO)/stu_slice
ECO_SLICE_FINAL := $(ECO_SLICE_LAYOUT)/final
ECO_SLICE_VIEWS := $(ECO_SLICE_LAYOUT)/abstract
ECO_SLICE_HANDOFF := $(ECO_SLICE_LAYOUT)/handoff
eco_slice_env = $(layout_env) BUILD_DIR=$(abspath $(ECO_SLICE_LAYOUT)) NETLIST=$(abspath $(ECO_SLICE_NETLIST)) \
  SDC_FILES=$(abspath constraints/stu_slice.sdc) ROUTER_HOOKS=$(abspath $(PNR_HOOKS)) \
  START_DB=$(abspath $(SLICE_FINAL))/stu_slice.odb

.PHONY: eco-slice eco-final-slice eco-handoff-slice picture-eco-slice

eco-slice: final-slice eco-synth-slice
	$(call when_changed,$(ECO_SLICE_LAYOUT)/5_route,$(SLICE_FINAL)/stu_slice.odb constraints/stu_slice.sdc \
	  $(SLICE_SETUP) $(PNR_HOOKS) flow/eco.tcl flow/stu_slice/eco1.tcl,\
	  $(call layout_step,$(eco_slice_env),flow/stu_slice/eco1.tcl,$(ECO_SLICE_LAYOUT)/5_route/stage.log))

eco-final-slice: eco-slice
	$(call when_changed,$(ECO_SLICE_FINAL),$(ECO_SLICE_LAYOUT)/5_route/stu_slice.odb constraints/stu_slice.sdc \
	  $(SLICE_REGFILE_LEF) $(SLICE_SETUP) flow/final.tcl flow/stu_slice/final.tcl flow/stream_gds.py,\
	  $(call layout_step,$(eco_slice_env),flow/stu_slice/final.tcl,$(ECO_SLICE_FINAL)/stage.log) \
	  && { $(call stream_gds,stu_slice,$(ECO_SLICE_FINAL)/stu_slice.def,$(ECO_SLICE_FINAL)/stu_slice.gds,\
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_REGFILE_LEF)); })

eco-handoff-slice: eco-final-slice
	$(call when_changed,$(ECO_SLICE_VIEWS),$(ECO_SLICE_FINAL)/stu_slice.odb \
	  constraints/stu_slice.sdc $(SLICE_SETUP) flow/stu_slice/abstract.tcl,\
	  for corner in slow fast typical; do \
	    $(call layout_step,$(eco_slice_env) CORNER=$$corner,\
	      flow/stu_slice/abstract.tcl,$(ECO_SLICE_VIEWS)/$$corner.log) || exit 1; \
	  done)

picture-eco-slice: eco-final-slice
	$(call layout_picture,stu_slice,$(ECO_SLICE_FINAL)/stu_slice.def,$(ECO_SLICE_FINAL)/stu_slice.png,0.2)

# the finished ECO netlist against the patched RTL, guided by the patched RTL's synthesis
.PHONY: eco-equiv-slice
eco-equiv-slice: eco-final-slice
	$(MAKE) --no-print-directory equiv-slice RTL_SOURCES="$(ECO_RTL_SOURCES)" SLICE_SYNTH=$(ECO_SLICE_SYNTH) \
	  EQUIV_NETLIST=$(ECO_SLICE_FINAL)/stu_slice.v EQUIV_DIR=$(ECO)/equiv/stu_slice

# the top keeps its 1.0 layout; it is timed with the ECO slice's views, and its GDS is merged
# again with the ECO slice, whose abstract must equal the 1.0 one
ECO_TOP_LAYOUT := $(ECO)/fagaras_stu
ECO_TOP_FINAL := $(ECO_TOP_LAYOUT)/final
eco_top_env = $(layout_env) BUILD_DIR=$(abspath $(ECO_TOP_LAYOUT)) SDC_FILES=$(abspath constraints/fagaras_stu.sdc) \
  SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)) ROUTER_HOOKS=$(abspath $(PNR_HOOKS))

.PHONY: eco-top picture-eco-top

eco-top: final-top eco-handoff-slice
	$(call when_changed,$(ECO_TOP_FINAL),$(addprefix $(TOP_FINAL)/fagaras_stu.,odb def v spef) \
	  $(SLICE_VIEWS)/stu_slice.lef $(ECO_SLICE_VIEWS)/stu_slice.lef $(ECO_SLICE_VIEWS)/stu_slice_slow.lib \
	  $(ECO_SLICE_VIEWS)/stu_slice_fast.lib $(ECO_SLICE_FINAL)/stu_slice.gds $(TOP_SETUP) \
	  flow/fagaras_stu/eco1.tcl flow/stream_gds.py,\
	  cmp $(SLICE_VIEWS)/stu_slice.lef $(ECO_SLICE_VIEWS)/stu_slice.lef \
	  && cp $(addprefix $(TOP_FINAL)/fagaras_stu.,odb def v spef) $(ECO_TOP_FINAL)/ \
	  && $(call layout_step,$(eco_top_env),flow/fagaras_stu/eco1.tcl,$(ECO_TOP_FINAL)/stage.log) \
	  && { $(call stream_gds,fagaras_stu,$(ECO_TOP_FINAL)/fagaras_stu.def,$(ECO_TOP_FINAL)/fagaras_stu.gds,\
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ECO_SLICE_VIEWS)/stu_slice.lef,,$(ECO_SLICE_FINAL)/stu_slice.gds); })

picture-eco-top: eco-top
	$(call layout_picture,fagaras_stu,$(ECO_TOP_FINAL)/fagaras_stu.def,$(ECO_TOP_FINAL)/fagaras_stu.png,0.2)

# The top has no ECO in release 1.1, so this check shows that its layout is release 1.0's: DEF,
# netlist and parasitics equal byte for byte, and the GDS differs only inside the slice. The bad
# cases must fail: the routed DEF against the final one, and the GDS with the slice held unchanged.
# A release block can name another top and its target, as 2.2 does with its top against 2.1's.
UNCHANGED_TOP ?= $(ECO_TOP_FINAL)
UNCHANGED_LAYOUTS ?= eco-top

.PHONY: check-top-unchanged
check-top-unchanged: $(UNCHANGED_LAYOUTS)
	$(KLAYOUT_PYTHON) scripts/check_unchanged.py --expect-failure --start $(TOP_LAYOUT)/5_route --final $(TOP_FINAL) \
	  --files fagaras_stu.def
	$(KLAYOUT_PYTHON) scripts/check_unchanged.py --expect-failure --start $(TOP_FINAL) --final $(UNCHANGED_TOP) \
	  --gds fagaras_stu.gds --top fagaras_stu
	$(KLAYOUT_PYTHON) scripts/check_unchanged.py --start $(TOP_FINAL) --final $(UNCHANGED_TOP) \
	  --files fagaras_stu.def fagaras_stu.v fagaras_stu.spef --gds fagaras_stu.gds --top fagaras_stu --changed stu_slice

# release 1.2, an ECO of the top's upper power grid on the routed top of release 1.1: the M8
# and M9 straps and the V7 and V8 vias that join them are drawn again for the bump map, and
# everything below M8 stays as it is
ECO2 := build/eco2
ECO2_TOP_LAYOUT := $(ECO2)/fagaras_stu
ECO2_TOP_FINAL := $(ECO2_TOP_LAYOUT)/final
eco2_top_env = $(eco_top_env) BUILD_DIR=$(abspath $(ECO2_TOP_LAYOUT)) START_DB=$(abspath $(ECO_TOP_FINAL))/fagaras_stu.odb

.PHONY: eco2-top picture-eco2-top

eco2-top: eco-top
	$(call when_changed,$(ECO2_TOP_FINAL),$(ECO_TOP_FINAL)/fagaras_stu.odb $(ECO_SLICE_VIEWS)/stu_slice.lef \
	  $(ECO_SLICE_VIEWS)/stu_slice_slow.lib $(ECO_SLICE_VIEWS)/stu_slice_fast.lib $(ECO_SLICE_FINAL)/stu_slice.gds \
	  constraints/fagaras_stu.sdc $(TOP_SETUP) flow/fagaras_stu/eco2.tcl flow/stream_gds.py,\
	  $(call layout_step,$(eco2_top_env),flow/fagaras_stu/eco2.tcl,$(ECO2_TOP_FINAL)/stage.log) \
	  && { $(call stream_gds,fagaras_stu,$(ECO2_TOP_FINAL)/fagaras_stu.def,$(ECO2_TOP_FINAL)/fagaras_stu.gds,\
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ECO_SLICE_VIEWS)/stu_slice.lef,,$(ECO_SLICE_FINAL)/stu_slice.gds); })

picture-eco2-top: eco2-top
	$(call layout_picture,fagaras_stu,$(ECO2_TOP_FINAL)/fagaras_stu.def,$(ECO2_TOP_FINAL)/fagaras_stu.png,0.2)

# the bump map that the chip must give the top, from which the sign-off configuration of 1.2
# takes its supply sources; the committed list must be the one that the map gives, and every
# bump must land on an M9 strap of its own net in the final top of the judged release, 1.2 or
# 2.0. The bad case is the final DEF with the two supply nets' names swapped, so that every
# bump lies on a strap of the other net.
BUMP_MAP := --outline 167.706 335.412 --pitch 40 40 --vdd 23.5 4.0 --vss 3.5 4.0 --layer M9
BUMP_SOURCES := signoff/fagaras_stu_bumps.toml

.PHONY: bump-sources check-bump-sources check-bump-map

bump-sources:
	python3 scripts/bump_map.py $(BUMP_MAP) --write $(BUMP_SOURCES)

check-bump-sources:
	@mkdir -p $(CHECKS)
	python3 scripts/bump_map.py $(BUMP_MAP) --write $(CHECKS)/bumps.toml
	cmp $(BUMP_SOURCES) $(CHECKS)/bumps.toml || { echo "$(BUMP_SOURCES) is not the list that the bump map gives"; false; }

check-bump-map: $(CHECKED_LAYOUTS) check-bump-sources
	sed -e 's/^    - VDD /    - SWAPPED /' -e 's/^    - VSS /    - VDD /' -e 's/^    - SWAPPED /    - VSS /' \
	  $(CHECKED_TOP)/final/fagaras_stu.def > $(CHECKS)/bump_bad.def
	python3 scripts/bump_map.py $(BUMP_MAP) --def $(CHECKS)/bump_bad.def --expect-failure
	python3 scripts/bump_map.py $(BUMP_MAP) --def $(CHECKED_TOP)/final/fagaras_stu.def | tee $(CHECKS)/bump_map.txt; \
	  exit $${PIPESTATUS[0]}

# The 1.1 top fed at the bump map, for comparison: its straps miss the bumps, so each bump
# moves across to the nearest strap of its net, and the sign-off command runs its power and
# IR checks on the 1.1 configuration with those sources. The run fails on the top's share of
# the drop, which is what it measures; its verdict is printed and not taken as a check.
IR_BUMPS_11 := build/ir_bumps-1.1

.PHONY: ir-bumps-1.1
ir-bumps-1.1: eco-top
	rm -rf $(IR_BUMPS_11) && mkdir -p $(IR_BUMPS_11)
	python3 scripts/bump_map.py $(BUMP_MAP) --def $(ECO_TOP_FINAL)/fagaras_stu.def --snap --write $(IR_BUMPS_11)/bumps.toml
	sed 's|^include = .*|include = ["signoff/fagaras_stu.limits.toml", "$(IR_BUMPS_11)/bumps.toml"]|' \
	  signoff/fagaras_stu_eco1.toml > $(IR_BUMPS_11)/fagaras_stu_eco1_bumps.toml
	-$(SIGNOFF) run $(IR_BUMPS_11)/fagaras_stu_eco1_bumps.toml --only power,ir --out $(IR_BUMPS_11)/signoff

# static IR drop of the top fed at the bumps alone, in the router's own analysis, as drawn and
# with each listed layer of the upper grid nearly ideal in turn, to show where the drop is taken.
# The router spreads a slice's current over all of its pin shapes, where the sign-off command
# feeds it at one node of each M6 pin, so its figures are lower than sign-off's. IR_STUDY_SNAP=1
# moves every bump onto the nearest M9 strap of its net, for the grid of release 1.1.
IR_STUDY ?= build/ir_study
IR_STUDY_DB ?= $(ECO2_TOP_FINAL)/fagaras_stu.odb
IR_STUDY_SNAP ?= 0
IR_STUDY_CASES ?= as_drawn M9 M8 M7 V7_V8 M8_M9
IR_STUDY_POWER ?= build/signoff/fagaras_stu_eco1/power/instances.tsv
SLICE_POWER_W := 0.03134
ir_study_env = THREADS=1 DATABASE=$(abspath $(IR_STUDY_DB)) \
  INSTANCE_POWER=$(abspath $(IR_STUDY_POWER)) SLICE_POWER_W=$(SLICE_POWER_W) \
  VDD_SOURCES=$(abspath $(IR_STUDY))/VDD.vsrc VSS_SOURCES=$(abspath $(IR_STUDY))/VSS.vsrc \
  SNAP_SOURCES=$(IR_STUDY_SNAP) CASES="$(IR_STUDY_CASES)" OUT_FILE=$(abspath $(IR_STUDY))/ir_study.tsv

.PHONY: ir-study

ir-study:
	@mkdir -p $(IR_STUDY)
	python3 scripts/bump_sources.py $(BUMP_SOURCES) --size 2.0 \
	  --net VDD 0.7 $(IR_STUDY)/VDD.vsrc --net VSS 0.0 $(IR_STUDY)/VSS.vsrc
	$(call layout_step,$(ir_study_env),flow/ir_study.tcl,$(IR_STUDY)/ir_study.log)
	grep -E '^(VDD|VSS):|^case ' $(IR_STUDY)/ir_study.log

# pictures of each rail's drop fed at the bumps, before the grid ECO (make ir-bumps-1.1) and
# after it (the sign-off run of release 1.2), side by side on one colour scale
IR_PICTURE := build/ir_pictures/drop_1.1_1.2.png
IR_PICTURE_SCALE_MV := 16

.PHONY: ir-pictures
ir-pictures:
	@mkdir -p $(dir $(IR_PICTURE))
	python3 scripts/ir_map.py --outline 167.706 335.412 --scale-mv $(IR_PICTURE_SCALE_MV) --out $(IR_PICTURE) \
	  --map $(IR_BUMPS_11)/signoff/ir/VDD.voltage.csv 0.7 $(IR_BUMPS_11)/bumps.toml VDD \
	  --map build/signoff/fagaras_stu_eco2/ir/VDD.voltage.csv 0.7 $(BUMP_SOURCES) VDD \
	  --map $(IR_BUMPS_11)/signoff/ir/VSS.voltage.csv 0.0 $(IR_BUMPS_11)/bumps.toml VSS \
	  --map build/signoff/fagaras_stu_eco2/ir/VSS.voltage.csv 0.0 $(BUMP_SOURCES) VSS
