LAYOUT_THREADS ?= 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

SLICE_LAYOUT := $(GRADE_BUILD)/stu_slice
TOP_LAYOUT := $(GRADE_BUILD)/fagaras_stu
SLICE_VIEWS := $(SLICE_LAYOUT)/abstract
SLICE_REGFILE_LEF := $(SLICE_LAYOUT)/macros/fakeregfile_128x64.lef
SLICE_PLACED_DEF := $(SLICE_LAYOUT)/3_place/stu_slice.def
SLICE_PLACED_NETLIST := $(SLICE_LAYOUT)/3_place/stu_slice.v
SLICE_CTS_DEF := $(SLICE_LAYOUT)/4_cts/stu_slice.def
SLICE_ROUTED_DEF := $(SLICE_LAYOUT)/5_route/stu_slice.def
SLICE_FINAL := $(SLICE_LAYOUT)/final
TOP_PLACED_DEF := $(TOP_LAYOUT)/3_place/fagaras_stu.def
TOP_PLACED_NETLIST := $(TOP_LAYOUT)/3_place/fagaras_stu.v
TOP_CTS_DEF := $(TOP_LAYOUT)/4_cts/fagaras_stu.def
TOP_FINAL := $(TOP_LAYOUT)/final
SLICE_HANDOFF := $(SLICE_LAYOUT)/handoff

LAYOUT_LIBRARY := flow/common.tcl flow/sizes.tcl flow/pins.tcl flow/scan.tcl
# a speed grade other than the first has settings of its own at each level
SLICE_SETUP := $(LAYOUT_LIBRARY) flow/stu_slice/setup.tcl $(if $(GRADE),flow/stu_slice/grade_$(GRADE).tcl)
TOP_SETUP := $(LAYOUT_LIBRARY) flow/fagaras_stu/setup.tcl $(if $(GRADE),flow/fagaras_stu/grade_$(GRADE).tcl)

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) THREADS=$(LAYOUT_THREADS) $(if $(GRADE),GRADE=$(GRADE)) \
  $(if $(SPARES),SPARES=1)
slice_env = $(layout_env) BUILD_DIR=$(abspath $(SLICE_LAYOUT)) NETLIST=$(abspath $(SLICE_NETLIST)) \
  SDC_FILES=$(abspath constraints/stu_slice.sdc) ROUTER_HOOKS=$(abspath $(PNR_HOOKS))
top_env = $(layout_env) BUILD_DIR=$(abspath $(TOP_LAYOUT)) NETLIST=$(abspath $(TOP_NETLIST)) \
  SDC_FILES=$(abspath constraints/fagaras_stu.sdc) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  ROUTER_HOOKS=$(abspath $(PNR_HOOKS))

# $(call layout_step,environment,script,log)
layout_step = $(1) $(PNR) -no_splash -exit $(2) > $(3) 2>&1 || { grep -E '^\[ERROR|^Error' $(3) | tail -5; false; }

# $(call layout_picture,design,def,png,microns per pixel)
layout_picture = QT_QPA_PLATFORM=offscreen $(layout_env) DESIGN=$(1) BUILD_DIR=$(abspath $(GRADE_BUILD)/$(1)) \
  DEF=$(abspath $(2)) IMAGE=$(abspath $(3)) \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) RESOLUTION=$(4) $(VIEWER) -no_splash -exit flow/image.tcl > $(3).log 2>&1

# the GDS merge keeps the kit's cells as instances, and the memories, which have no layout,
# as empty cells
# $(call stream_gds,design,def,gds,macro LEFs,more cell GDS,block GDS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_VTS := L R SL
stream_gds = $(KLAYOUT_PYTHON) flow/stream_gds.py $(2) $(3) --top $(1) \
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(4) \
  --cells $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(5) \
  --black-boxes '^fake(ram|regfile)_' $(if $(6),--blocks $(6)) > $(3).log 2>&1 || { tail -5 $(3).log; false; }

.PHONY: floorplan-slice grid-slice place-slice abstract-slice picture-slice cts-slice picture-cts-slice
.PHONY: route-slice picture-route-slice final-slice picture-final-slice handoff-slice
.PHONY: floorplan-top grid-top place-top picture-top cts-top picture-cts-top
.PHONY: route-top picture-route-top final-top picture-final-top flat-timing
.PHONY: check-floorplan check-floorplan-top layout-sizes pin-order

# slice
$(SLICE_REGFILE_LEF): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef flow/macro_lef.py
	python3 flow/macro_lef.py $< $@

floorplan-slice: synth-slice $(SLICE_REGFILE_LEF)
	$(call when_changed,$(SLICE_LAYOUT)/1_floorplan,$(SLICE_NETLIST) constraints/stu_slice.sdc \
	  $(SLICE_REGFILE_LEF) $(SLICE_SETUP) flow/stu_slice/floorplan.tcl flow/stu_slice/pin_order.tcl,\
	  $(call layout_step,$(slice_env),flow/stu_slice/floorplan.tcl,$(SLICE_LAYOUT)/1_floorplan/stage.log))

grid-slice: floorplan-slice
	$(call when_changed,$(SLICE_LAYOUT)/2_grid,$(SLICE_LAYOUT)/1_floorplan/stu_slice.odb \
	  $(SLICE_SETUP) flow/stu_slice/grid.tcl,\
	  $(call layout_step,$(slice_env),flow/stu_slice/grid.tcl,$(SLICE_LAYOUT)/2_grid/stage.log))

place-slice: grid-slice
	$(call when_changed,$(SLICE_LAYOUT)/3_place,$(SLICE_LAYOUT)/2_grid/stu_slice.odb \
	  constraints/stu_slice.sdc $(SLICE_SETUP) flow/stu_slice/place.tcl $(if $(SPARES),flow/spares.tcl),\
	  $(call layout_step,$(slice_env),flow/stu_slice/place.tcl,$(SLICE_LAYOUT)/3_place/stage.log))

# views, netlist, parasitics and constraints of the finished slice for the level above; each
# corner's timing view comes from a session of its own
abstract-slice: final-slice
	$(call when_changed,$(SLICE_VIEWS),$(SLICE_FINAL)/stu_slice.odb \
	  constraints/stu_slice.sdc $(SLICE_SETUP) flow/stu_slice/abstract.tcl,\
	  for corner in slow fast typical; do \
	    $(call layout_step,$(slice_env) CORNER=$$corner,\
	      flow/stu_slice/abstract.tcl,$(SLICE_VIEWS)/$$corner.log) || exit 1; \
	  done)

picture-slice: place-slice
	$(call layout_picture,stu_slice,$(SLICE_PLACED_DEF),$(SLICE_LAYOUT)/3_place/stu_slice.png,0.2)

cts-slice: place-slice
	$(call when_changed,$(SLICE_LAYOUT)/4_cts,$(SLICE_LAYOUT)/3_place/stu_slice.odb \
	  constraints/stu_slice.sdc $(SLICE_SETUP) flow/clock.tcl flow/stu_slice/cts.tcl,\
	  $(call layout_step,$(slice_env),flow/stu_slice/cts.tcl,$(SLICE_LAYOUT)/4_cts/stage.log))

picture-cts-slice: cts-slice
	$(call layout_picture,stu_slice,$(SLICE_CTS_DEF),$(SLICE_LAYOUT)/4_cts/stu_slice.png,0.2)

route-slice: cts-slice
	$(call when_changed,$(SLICE_LAYOUT)/5_route,$(SLICE_LAYOUT)/4_cts/stu_slice.odb \
	  constraints/stu_slice.sdc $(SLICE_SETUP) $(PNR_HOOKS) flow/route.tcl flow/stu_slice/route.tcl,\
	  $(call layout_step,$(slice_env),flow/stu_slice/route.tcl,$(SLICE_LAYOUT)/5_route/stage.log))

picture-route-slice: route-slice
	$(call layout_picture,stu_slice,$(SLICE_ROUTED_DEF),$(SLICE_LAYOUT)/5_route/stu_slice.png,0.2)

final-slice: route-slice
	$(call when_changed,$(SLICE_FINAL),$(SLICE_LAYOUT)/5_route/stu_slice.odb constraints/stu_slice.sdc \
	  $(SLICE_REGFILE_LEF) $(SLICE_SETUP) flow/final.tcl flow/stu_slice/final.tcl flow/stream_gds.py,\
	  $(call layout_step,$(slice_env),flow/stu_slice/final.tcl,$(SLICE_FINAL)/stage.log) \
	  && { $(call stream_gds,stu_slice,$(SLICE_FINAL)/stu_slice.def,$(SLICE_FINAL)/stu_slice.gds,\
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_REGFILE_LEF)); })

picture-final-slice: final-slice
	$(call layout_picture,stu_slice,$(SLICE_FINAL)/stu_slice.def,$(SLICE_FINAL)/stu_slice.png,0.2)

handoff-slice: abstract-slice

# top
floorplan-top: handoff-slice synth-top
	$(call when_changed,$(TOP_LAYOUT)/1_floorplan,$(TOP_NETLIST) constraints/fagaras_stu.sdc \
	  $(SLICE_VIEWS)/stu_slice.lef $(SLICE_VIEWS)/stu_slice_slow.lib \
	  $(TOP_SETUP) flow/fagaras_stu/floorplan.tcl flow/fagaras_stu/pin_order.tcl,\
	  $(call layout_step,$(top_env),flow/fagaras_stu/floorplan.tcl,$(TOP_LAYOUT)/1_floorplan/stage.log))

grid-top: floorplan-top
	$(call when_changed,$(TOP_LAYOUT)/2_grid,$(TOP_LAYOUT)/1_floorplan/fagaras_stu.odb \
	  $(TOP_SETUP) flow/fagaras_stu/grid.tcl,\
	  $(call layout_step,$(top_env),flow/fagaras_stu/grid.tcl,$(TOP_LAYOUT)/2_grid/stage.log))

place-top: grid-top
	$(call when_changed,$(TOP_LAYOUT)/3_place,$(TOP_LAYOUT)/2_grid/fagaras_stu.odb \
	  constraints/fagaras_stu.sdc $(TOP_SETUP) $(PNR_HOOKS) flow/fagaras_stu/place.tcl $(if $(SPARES),flow/spares.tcl),\
	  $(call layout_step,$(top_env),flow/fagaras_stu/place.tcl,$(TOP_LAYOUT)/3_place/stage.log))

picture-top: place-top
	$(call layout_picture,fagaras_stu,$(TOP_PLACED_DEF),$(TOP_LAYOUT)/3_place/fagaras_stu.png,0.2)

# the slices' register latency is measured on the routed slice before the tree is built
slice_clock_env = $(top_env) SLICE_NETLIST=$(abspath $(SLICE_HANDOFF)/stu_slice.v) \
  SLICE_SPEF=$(abspath $(SLICE_HANDOFF))/stu_slice_%corner%.spef

cts-top: place-top handoff-slice
	$(call when_changed,$(TOP_LAYOUT)/4_cts,$(TOP_LAYOUT)/3_place/fagaras_stu.odb \
	  constraints/fagaras_stu.sdc $(SLICE_VIEWS)/stu_slice_slow.lib $(SLICE_VIEWS)/stu_slice_fast.lib \
	  $(SLICE_HANDOFF)/stu_slice.v $(SLICE_HANDOFF)/stu_slice_slow.spef $(SLICE_HANDOFF)/stu_slice_fast.spef \
	  $(TOP_SETUP) flow/clock.tcl flow/fagaras_stu/reports.tcl flow/fagaras_stu/slice_clock.tcl \
	  flow/fagaras_stu/cts.tcl,\
	  mkdir -p $(TOP_LAYOUT)/slice_clock && for corner in slow fast; do \
	    $(call layout_step,$(slice_clock_env) CORNER=$$corner,flow/fagaras_stu/slice_clock.tcl,\
	      $(TOP_LAYOUT)/slice_clock/$$corner.log) || exit 1; \
	  done && $(call layout_step,$(top_env),flow/fagaras_stu/cts.tcl,$(TOP_LAYOUT)/4_cts/stage.log))

picture-cts-top: cts-top
	$(call layout_picture,fagaras_stu,$(TOP_CTS_DEF),$(TOP_LAYOUT)/4_cts/fagaras_stu.png,0.2)

route-top: cts-top
	$(call when_changed,$(TOP_LAYOUT)/5_route,$(TOP_LAYOUT)/4_cts/fagaras_stu.odb \
	  constraints/fagaras_stu.sdc $(SLICE_VIEWS)/stu_slice_slow.lib $(SLICE_VIEWS)/stu_slice_fast.lib \
	  $(TOP_SETUP) $(PNR_HOOKS) flow/route.tcl flow/fagaras_stu/route.tcl,\
	  $(call layout_step,$(top_env),flow/fagaras_stu/route.tcl,$(TOP_LAYOUT)/5_route/stage.log))

picture-route-top: route-top
	$(call layout_picture,fagaras_stu,$(TOP_LAYOUT)/5_route/fagaras_stu.def,$(TOP_LAYOUT)/5_route/fagaras_stu.png,0.2)

# the slices' layout goes into the GDS as it is; the slice LEF only places it
final-top: route-top final-slice
	$(call when_changed,$(TOP_FINAL),$(TOP_LAYOUT)/5_route/fagaras_stu.odb constraints/fagaras_stu.sdc \
	  $(SLICE_VIEWS)/stu_slice.lef $(SLICE_FINAL)/stu_slice.gds $(TOP_SETUP) flow/clock.tcl \
	  flow/fagaras_stu/reports.tcl flow/final.tcl flow/fagaras_stu/final.tcl flow/stream_gds.py,\
	  $(call layout_step,$(top_env),flow/fagaras_stu/final.tcl,$(TOP_FINAL)/stage.log) \
	  && { $(call stream_gds,fagaras_stu,$(TOP_FINAL)/fagaras_stu.def,$(TOP_FINAL)/fagaras_stu.gds,\
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/stu_slice.lef,,$(SLICE_FINAL)/stu_slice.gds); })

picture-final-top: final-top
	$(call layout_picture,fagaras_stu,$(TOP_FINAL)/fagaras_stu.def,$(TOP_FINAL)/fagaras_stu.png,0.2)

# flat timing of both levels, one session for each mode and corner, then the slice budgets
# in all four placements; old reports go first, so that none can pass for a new run
FLAT := build/flat-$(RELEASE)
flat_env = $(layout_env) BUILD_DIR=$(abspath $(FLAT)) SDC_FILES=$(abspath constraints/fagaras_stu.sdc) \
  TOP_NETLIST=$(abspath $(CHECKED_TOP))/final/fagaras_stu.v TOP_SPEF=$(abspath $(CHECKED_TOP))/final/fagaras_stu.spef \
  SLICE_NETLIST=$(abspath $(CHECKED_SLICE))/handoff/stu_slice.v \
  SLICE_SPEF=$(abspath $(CHECKED_SLICE))/handoff/stu_slice_%corner%.spef

FLAT_BUDGETS := $(if $(GRADE),--budgets signoff/$(SLICE_CONFIG).toml --limits $(SLICE_LIMITS))

flat-timing: $(CHECKED_LAYOUTS)
	python3 flow/flat_check.py --expect-failure tests/cases/flat_bad/case.json
	rm -rf $(FLAT)/func $(FLAT)/shift
	for mode in func shift; do \
	  for corner in slow fast; do \
	    mkdir -p $(FLAT)/$$mode/$$corner; \
	    $(call layout_step,$(flat_env) SIGNOFF_MODE=$$mode CORNER=$$corner OUT_DIR=$(abspath $(FLAT))/$$mode/$$corner,\
	      flow/flat_timing.tcl,$(FLAT)/$$mode/$$corner/stage.log) || exit 1; \
	  done; \
	done
	python3 flow/flat_check.py $(FLAT) $(FLAT_BUDGETS) | tee $(FLAT)/check.log; exit $${PIPESTATUS[0]}

# floorplan and scan targets; the bad case must fail before the design is judged
check-floorplan: place-slice
	python3 flow/check_layout.py --expect-failure tests/cases/layout_bad/check.json
	python3 flow/check_layout.py stu_slice \
	  --floorplan $(SLICE_LAYOUT)/1_floorplan/stu_slice.def --placed $(SLICE_PLACED_DEF)

check-floorplan-top: place-top
	python3 flow/check_layout.py fagaras_stu --slice-lef $(SLICE_VIEWS)/stu_slice.lef \
	  --floorplan $(TOP_LAYOUT)/1_floorplan/fagaras_stu.def --placed $(TOP_PLACED_DEF)

# sizes from the synthesized netlists, and the pin order from the port lists; both write
# files that are committed
layout-sizes: synth-slice synth-top
	python3 flow/sizes.py --netlists $(SLICE_NETLIST) $(TOP_NETLIST)

pin-order:
	python3 flow/pin_order.py

# both levels with their spare clusters marked, drawn from the final DEF
.PHONY: picture-spares

picture-spares: final-top
	python3 flow/spare_picture.py $(SLICE_FINAL)/stu_slice.def $(SLICE_FINAL)/stu_slice_spares.png --resolution 0.1 \
	  --lef $(KIT_LEFS) $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
	python3 flow/spare_picture.py $(TOP_FINAL)/fagaras_stu.def $(TOP_FINAL)/fagaras_stu_spares.png --resolution 0.25 \
	  --lef $(KIT_LEFS) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_VIEWS)/stu_slice.lef
