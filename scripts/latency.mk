# uses the variables of the root Makefile, flow/layout.mk, scripts/checks.mk and tools/sim.mk, so it is included after them

LATENCY := build/latency-$(RELEASE)
LATENCY_LIMIT := 15
LATENCY_RUN := +test=latency +seed=1
LATENCY_SECONDS := 1200
LATENCY_BENCH := $(CHECKED_SOURCES)/tb/stu_tb_pkg.sv $(CHECKED_SOURCES)/tb/fagaras_stu_tb.sv
LATENCY_MODELS := $(patsubst %,models/%.v,$(SLICE_MACROS)) tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: latency

# final netlists without fill, taps and decaps
$(LATENCY)/netlist/fagaras_stu.v: $(CHECKED_TOP)/final/fagaras_stu.v scripts/latency.py scripts/netlist.py
	python3 scripts/latency.py strip --netlist $< --design fagaras_stu --out $@

$(LATENCY)/netlist/stu_slice.v: $(CHECKED_SLICE)/handoff/stu_slice.v scripts/latency.py scripts/netlist.py
	python3 scripts/latency.py strip --netlist $< --design stu_slice --out $@

# The bench imports the RTL package for the queue depths, so the netlist run compiles it too.
$(LATENCY)/rtl.f: $(CHECKED_RTL) $(LATENCY_MODELS) $(LATENCY_BENCH)
	@mkdir -p $(LATENCY)
	printf '%s\n' $^ > $@

$(LATENCY)/netlist.f: $(SCAN)/cells.v $(LATENCY_MODELS) $(LATENCY)/netlist/stu_slice.v $(LATENCY)/netlist/fagaras_stu.v \
  $(CHECKED_SOURCES)/rtl/stu_pkg.sv $(LATENCY_BENCH)
	@mkdir -p $(LATENCY)
	printf '%s\n' $^ > $@

# first-copy latency through each slice, on the RTL and on the final netlists
latency: $(LATENCY)/rtl.f $(LATENCY)/netlist.f
	python3 scripts/latency.py judge --limit $(LATENCY_LIMIT) --expect-failure tests/cases/latency_bad/case.json
	@failed=0; \
	for run in rtl netlist; do \
	  rm -f $(LATENCY)/$$run.log; start=$$(date +%s); \
	  timeout $(LATENCY_SECONDS) $(call simulate_bench,$(LATENCY)/$$run.f,fagaras_stu_tb,$(LATENCY_RUN),$(LATENCY)/$$run.log) \
	    || { echo "$$run simulation failed with exit $$?, see $(LATENCY)/$$run.log"; failed=1; }; \
	  echo "$$run simulation: $$(( $$(date +%s) - start )) s"; \
	done; \
	python3 scripts/latency.py judge --limit $(LATENCY_LIMIT) --rtl $(LATENCY)/rtl.log --netlist $(LATENCY)/netlist.log \
	  | tee $(LATENCY)/result.txt; \
	[ $${PIPESTATUS[0]} = 0 ] && [ $$failed = 0 ]
