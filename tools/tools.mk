# the kit's views come from the flow scripts' platform folder
export FLOW_HOME ?= /opt/orfs/flow

# threads of every tool run, pinned so that runs repeat
THREADS ?= 4

# tools and the versions these scripts were written for
SYNTH := gatesyn
SYNTH_VERSION := 0.19.0
PNR := laypnr
PNR_VERSION := 0.25.0
# the router's own settings and steps, which the top's layout scripts call
PNR_HOOKS := tools/layout_hooks.tcl
SIM := poppy
EQUIV := eqcheck
EQUIV_VERSION := 0.14.0
VIEWER := openroad
SIGNOFF := signoff
YOSYS := yosys

# synthesis at the slow corner
# $(call synthesize,top,folder,constraints,macros,black boxes,their timing views)
synthesize = THREADS=$(THREADS) $(if $(GRADE),GRADE=$(GRADE)) MACROS="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_BLOCK_VIEWS="$(6)" \
  $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(SYNTH_SOURCES) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; false; }

# equivalence of a netlist with the RTL, guided by the stages of its synthesis
# $(call prove_equal,top,netlist,stages,macros,folder)
prove_equal = THREADS=$(THREADS) MACROS="$(4)" tools/equivalence.sh $(1) $(2) $(3) $(5) $(SYNTH_SOURCES)

SYNTH_SCRIPTS := tools/tools.mk tools/synth.tcl
EQUIV_SCRIPTS := tools/tools.mk tools/equivalence.sh tools/eqcheck.yaml tools/strip_netlist.py

# a netlist from a file list, in four states and without delays
# $(call simulate_netlist,file list,top,log)
simulate_netlist = $(SIM) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads $(THREADS) \
  --build-threads $(THREADS) > $(3) 2>&1 \
  || { tail -5 $(3); false; }
