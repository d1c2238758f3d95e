# release 2.2, a metal-only functional ECO of the 1.25 GHz slice on the spare cells of release
# 2.1; the 2.1 sources stay as they are, and the patches in eco3/ are applied to a copy of them
# uses the variables of the root Makefile, flow/layout.mk and flow/eco.mk, so it is included after them

ECO3 := build/eco3
ECO3_SOURCES := $(ECO3)/src
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))
ECO3_RTL_SOURCES := $(addprefix $(ECO3_SOURCES)/,$(RTL_SOURCES))

.PHONY: eco3-sources eco3-synth-slice

# the patched copy of the 2.1 sources, made again whenever a patch or those sources change
eco3-sources: eco-sources
	$(call when_changed,$(ECO3_SOURCES),$(ECO3_PATCHES) $(ECO_SOURCES)/inputs.sha256,\
	  rm -rf $(addprefix $(ECO3_SOURCES)/,$(ECO_COPIED)) \
	  && cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) $(ECO3_SOURCES)/ \
	  && for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SOURCES) < $$patch || exit 1; done)

# the patched RTL through the synthesis of the grade; it finds the changed cones, and is the
# netlist that sign-off proves the ECO netlist equal to
ECO3_BUILD := build/g1250_eco3
ECO3_SLICE_SYNTH := $(ECO3_BUILD)/synth/stu_slice
ECO3_SLICE_NETLIST := $(ECO3_SLICE_SYNTH)/stu_slice.v

eco3-synth-slice: eco3-sources
	$(MAKE) --no-print-directory synth-slice GRADE=1250 SPARES= ECO_RTL_SOURCES="$(ECO3_RTL_SOURCES)" \
	  SYNTH_PATCHES=eco3-sources SLICE_SYNTH=$(ECO3_SLICE_SYNTH)

# The slice: spares of the routed 2.1 slice take the patch (5_eco), the changed nets alone are
# routed in a scratch design with every other net held (5_eco_route) and spliced back into the
# connected DEF, which becomes the routed database (5_route); the 1.25 GHz finishing and view
# steps then run in a folder of their own.
ECO3_BASE := build/g1250_spares/stu_slice
ECO3_SLICE_LAYOUT := $(ECO3_BUILD)/stu_slice
ECO3_SLICE_FINAL := $(ECO3_SLICE_LAYOUT)/final
ECO3_SLICE_VIEWS := $(ECO3_SLICE_LAYOUT)/abstract
ECO3_SLICE_SETUP := $(LAYOUT_LIBRARY) flow/stu_slice/setup.tcl flow/stu_slice/grade_1250.tcl
ECO3_FLAVOR ?= any
# the checks of its own that the router gives a metal-only ECO
ECO_HOOKS := tools/eco_hooks.tcl
eco3_slice_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) THREADS=$(LAYOUT_THREADS) GRADE=1250 SPARES=1 \
  BUILD_DIR=$(abspath $(ECO3_SLICE_LAYOUT)) SDC_FILES=$(abspath constraints/stu_slice.sdc) \
  ROUTER_HOOKS=$(abspath $(PNR_HOOKS)) ECO_HOOKS=$(abspath $(ECO_HOOKS)) START_DB=$(abspath $(ECO3_BASE))/5_route/stu_slice.odb ECO_FLAVOR=$(ECO3_FLAVOR)

.PHONY: eco3-base eco3-slice eco3-final-slice eco3-handoff-slice picture-eco3-slice eco3-top

eco3-base:
	$(MAKE) --no-print-directory final-slice RELEASE=2.1

eco3-slice: eco3-base eco3-synth-slice
	@mkdir -p $(ECO3_SLICE_LAYOUT)/macros
	cp $(ECO3_BASE)/macros/fakeregfile_128x64.lef $(ECO3_SLICE_LAYOUT)/macros/
	$(call when_changed,$(ECO3_SLICE_LAYOUT)/5_route,$(ECO3_BASE)/5_route/stu_slice.odb constraints/stu_slice.sdc \
	  $(ECO3_SLICE_SETUP) $(PNR_HOOKS) $(ECO_HOOKS) flow/eco.tcl flow/stu_slice/eco3.tcl flow/stu_slice/eco3_route.tcl \
	  flow/splice_nets.py flow/stu_slice/eco3_finish.tcl,\
	  $(call layout_step,$(eco3_slice_env),flow/stu_slice/eco3.tcl,$(ECO3_SLICE_LAYOUT)/5_eco.log) \
	  && $(call layout_step,$(eco3_slice_env),flow/stu_slice/eco3_route.tcl,$(ECO3_SLICE_LAYOUT)/5_eco_route.log) \
	  && python3 flow/splice_nets.py $(ECO3_SLICE_LAYOUT)/5_eco/stu_slice.def \
	    $(ECO3_SLICE_LAYOUT)/5_eco_route/scratch.def $(ECO3_SLICE_LAYOUT)/5_eco/eco_nets.txt \
	    $(ECO3_SLICE_LAYOUT)/5_eco_route/stu_slice.def \
	  && $(call layout_step,$(eco3_slice_env),flow/stu_slice/eco3_finish.tcl,$(ECO3_SLICE_LAYOUT)/5_route.log))

eco3-final-slice: eco3-slice
	$(call when_changed,$(ECO3_SLICE_FINAL),$(ECO3_SLICE_LAYOUT)/5_route/stu_slice.odb constraints/stu_slice.sdc \
	  $(ECO3_SLICE_SETUP) flow/final.tcl flow/stu_slice/final.tcl flow/stream_gds.py,\
	  $(call layout_step,$(eco3_slice_env),flow/stu_slice/final.tcl,$(ECO3_SLICE_FINAL)/stage.log) \
	  && { $(call stream_gds,stu_slice,$(ECO3_SLICE_FINAL)/stu_slice.def,$(ECO3_SLICE_FINAL)/stu_slice.gds,\
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    $(ECO3_SLICE_LAYOUT)/macros/fakeregfile_128x64.lef); })

eco3-handoff-slice: eco3-final-slice
	$(call when_changed,$(ECO3_SLICE_VIEWS),$(ECO3_SLICE_FINAL)/stu_slice.odb \
	  constraints/stu_slice.sdc $(ECO3_SLICE_SETUP) flow/stu_slice/abstract.tcl,\
	  for corner in slow fast typical; do \
	    $(call layout_step,$(eco3_slice_env) CORNER=$$corner,\
	      flow/stu_slice/abstract.tcl,$(ECO3_SLICE_VIEWS)/$$corner.log) || exit 1; \
	  done)

picture-eco3-slice: eco3-final-slice
	$(call layout_picture,stu_slice,$(ECO3_SLICE_FINAL)/stu_slice.def,$(ECO3_SLICE_FINAL)/stu_slice.png,0.2)

# The top keeps its 2.1 layout; its GDS is merged again with the ECO slice, whose abstract must
# be the 2.1 one: the same pins and obstructions, which the ECO slice's database, read again
# from DEF, lists with the supply pins first. The bad case has one supply strap moved. The
# top's DEF, netlist and parasitics are copies of the 2.1 files.
ECO3_TOP_BASE := build/g1250_spares/fagaras_stu/final
ECO3_TOP_FINAL := $(ECO3_BUILD)/fagaras_stu/final

eco3-top: eco3-handoff-slice
	$(MAKE) --no-print-directory final-top RELEASE=2.1
	$(call when_changed,$(ECO3_TOP_FINAL),$(addprefix $(ECO3_TOP_BASE)/fagaras_stu.,odb def v spef) \
	  $(ECO3_BASE)/abstract/stu_slice.lef $(ECO3_SLICE_VIEWS)/stu_slice.lef $(ECO3_SLICE_FINAL)/stu_slice.gds \
	  flow/stream_gds.py flow/same_abstract.py,\
	  sed '0$(comma)/RECT  0.216 130.623/s//RECT  0.217 130.623/' $(ECO3_SLICE_VIEWS)/stu_slice.lef > $(ECO3_TOP_FINAL)/abstract_bad.lef \
	  && python3 flow/same_abstract.py --expect-failure $(ECO3_BASE)/abstract/stu_slice.lef $(ECO3_TOP_FINAL)/abstract_bad.lef \
	  && python3 flow/same_abstract.py $(ECO3_BASE)/abstract/stu_slice.lef $(ECO3_SLICE_VIEWS)/stu_slice.lef \
	  && cp $(addprefix $(ECO3_TOP_BASE)/fagaras_stu.,odb def v spef) $(ECO3_TOP_FINAL)/ \
	  && { $(call stream_gds,fagaras_stu,$(ECO3_TOP_FINAL)/fagaras_stu.def,$(ECO3_TOP_FINAL)/fagaras_stu.gds,\
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ECO3_SLICE_VIEWS)/stu_slice.lef,,$(ECO3_SLICE_FINAL)/stu_slice.gds); })

# The ECO netlist against the patched RTL, guided by the patched RTL's synthesis. The status
# register is a spare flip-flop that keeps its spare's name in the layout; in the copy that
# the proof reads it takes the name of its RTL register, which pairs the two, and the proof
# then covers its next state like any other register's. The 2.1 netlist against the same RTL
# must be found to differ (exit 1), not left undecided.
ECO3_STATUS_REGISTER := u_config.untagged_merge_seen
ECO3_EQUIV := $(ECO3_BUILD)/equiv

.PHONY: eco3-equiv-slice
eco3-equiv-slice: eco3-final-slice
	@mkdir -p $(ECO3_EQUIV)
	flop=$$(awk -F'\t' '$$4 == "seen" && $$3 ~ /^SDF/ {print $$1}' $(ECO3_SLICE_LAYOUT)/5_eco/eco_spares.tsv); \
	  test -n "$$flop" || { echo "no status flip-flop in the ECO record"; exit 1; }; \
	  sed "s/^\( *SDF[A-Za-z0-9_]*\) $$flop (/\1 \\\\$(ECO3_STATUS_REGISTER)\$$_SDFF_PP0_  (/" \
	    $(ECO3_SLICE_FINAL)/stu_slice.v > $(ECO3_EQUIV)/stu_slice_paired.v; \
	  test $$(grep -c '^ *SDF.* \\$(ECO3_STATUS_REGISTER)\$$_SDFF_PP0_  (' $(ECO3_EQUIV)/stu_slice_paired.v) = 1 \
	    || { echo "the status flip-flop $$flop was not renamed once"; exit 1; }
	$(MAKE) --no-print-directory equiv-slice GRADE=1250 SPARES= ECO_RTL_SOURCES="$(ECO3_RTL_SOURCES)" \
	  SYNTH_PATCHES=eco3-sources SLICE_SYNTH=$(ECO3_SLICE_SYNTH) \
	  EQUIV_NETLIST=$(ECO3_EQUIV)/stu_slice_paired.v EQUIV_DIR=$(ECO3_EQUIV)/stu_slice
	rm -rf $(ECO3_EQUIV)/stu_slice_2.1
	! $(MAKE) --no-print-directory equiv-slice GRADE=1250 SPARES= ECO_RTL_SOURCES="$(ECO3_RTL_SOURCES)" \
	  SYNTH_PATCHES=eco3-sources SLICE_SYNTH=$(ECO3_SLICE_SYNTH) \
	  EQUIV_NETLIST=$(ECO3_BASE)/final/stu_slice.v EQUIV_DIR=$(ECO3_EQUIV)/stu_slice_2.1
	grep -E 'Verdict: .*\(exit 1\)' $(ECO3_EQUIV)/stu_slice_2.1/run.log \
	  || { echo "the 2.1 netlist against the 2.2 RTL was not found to differ"; false; }
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["why"])' $(ECO3_EQUIV)/stu_slice_2.1/report.json

# the 2.2 slice with the spares that the ECO took and the wires that it routed marked
.PHONY: picture-eco3-spares
picture-eco3-spares: eco3-final-slice
	python3 flow/spare_picture.py $(ECO3_SLICE_FINAL)/stu_slice.def $(ECO3_SLICE_FINAL)/stu_slice_eco.png --resolution 0.1 \
	  --lef $(KIT_LEFS) $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --eco $(ECO3_SLICE_LAYOUT)/5_eco/eco_spares.tsv $(ECO3_SLICE_LAYOUT)/5_eco/eco_nets.txt
