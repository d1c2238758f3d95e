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
.PHONY: check-top-unchanged
check-top-unchanged: eco-top
	$(KLAYOUT_PYTHON) scripts/check_unchanged.py --expect-failure --start $(TOP_LAYOUT)/5_route --final $(TOP_FINAL) \
	  --files fagaras_stu.def
	$(KLAYOUT_PYTHON) scripts/check_unchanged.py --expect-failure --start $(TOP_FINAL) --final $(ECO_TOP_FINAL) \
	  --gds fagaras_stu.gds --top fagaras_stu
	$(KLAYOUT_PYTHON) scripts/check_unchanged.py --start $(TOP_FINAL) --final $(ECO_TOP_FINAL) \
	  --files fagaras_stu.def fagaras_stu.v fagaras_stu.spef --gds fagaras_stu.gds --top fagaras_stu --changed stu_slice
