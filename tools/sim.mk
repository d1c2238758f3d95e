# the top-level testbench in Verilator, and in Poppy with four states its trace runs, the reset check and the latency runs
# included by the root Makefile, which sets RTL_SOURCES, THREADS and SIM

BENCH_DIR := build/bench
BENCH_MODELS = models/fakeram_256x64.v models/fakeram_256x128.v models/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_L.v
BENCH_RTL = $(CHECKED_RTL) $(BENCH_MODELS)
BENCH_FILES = $(CHECKED_SOURCES)/tb/stu_tb_pkg.sv $(CHECKED_SOURCES)/tb/fagaras_stu_tb.sv
BENCH_PERIOD := $(if $(filter 1250,$(GRADE)),0.8,0.8889)
VERILATOR := verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY
RESET_CHECK_PATCH := tests/cases/ingress_ready_without_reset.patch

.PHONY: bench bench-build reset-check reset-check-bad

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fagaras_stu_tb -o bench --Mdir $(BENCH_DIR)/obj -j $(THREADS) \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; false; }

bench-build: $(SOURCE_COPY)
	$(MAKE) --no-print-directory $(BENCH_DIR)/obj/bench

# every run that the release's design file lists, with the core clock period added last as the
# sign-off command does
bench: bench-build
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/run.$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/run.$$name.log | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/run.$$name.log); \
	  printf '%-60s %6s s  %s\n' "$$name" "$$seconds" "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# every run again with +trace in four states, each log named in logs.txt for the trace check
TRACE_DIR ?= build/traces
TRACE_SECONDS := 300

.PHONY: trace-runs

trace-runs: $(SOURCE_COPY)
	@mkdir -p $(TRACE_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(TRACE_DIR)/runs.txt
	@rm -f $(TRACE_DIR)/logs.txt
	@failed=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(TRACE_DIR)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  timeout $(TRACE_SECONDS) $(SIM) sim $(BENCH_RTL) $(BENCH_FILES) --top fagaras_stu_tb --seed 1 \
	    --timescale 1ns/1ps --threads $(THREADS) \
	    --build-threads $(THREADS) --cache $(TRACE_DIR)/cache $$args +trace +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1 </dev/null; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-60s %5d ms  %s\n' "$$name" $$((($$(date +%s%N) - start) / 1000000)) "$${verdict:-no verdict}"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  echo $$log >> $(TRACE_DIR)/logs.txt; \
	done < $(TRACE_DIR)/runs.txt; exit $$failed

# no control output may be unknown after both resets, from an all-unknown start
reset-check: $(filter eco-sources,$(CHECKED_LAYOUTS))
	@mkdir -p $(BENCH_DIR)/reset_check
	$(SIM) sim $(CHECKED_RTL) $(BENCH_MODELS) $(CHECKED_SOURCES)/tb/fagaras_stu_reset_tb.sv --top fagaras_stu_reset_tb --seed 1 \
	  > $(BENCH_DIR)/reset_check/run.log 2>&1 || { tail -5 $(BENCH_DIR)/reset_check/run.log; false; }
	@tail -1 $(BENCH_DIR)/reset_check/run.log

# the same check must fail on a copy of the RTL in which one control register has no reset
reset-check-bad:
	@rm -rf $(BENCH_DIR)/reset_bad && mkdir -p $(BENCH_DIR)/reset_bad && cp -r rtl $(BENCH_DIR)/reset_bad/
	patch -p1 -s -d $(BENCH_DIR)/reset_bad < $(RESET_CHECK_PATCH)
	@if $(SIM) sim $(patsubst rtl/%,$(BENCH_DIR)/reset_bad/rtl/%,$(RTL_SOURCES)) $(BENCH_MODELS) tb/fagaras_stu_reset_tb.sv \
	  --top fagaras_stu_reset_tb --seed 1 > $(BENCH_DIR)/reset_bad/run.log 2>&1; then \
	  echo "reset check passed a design with a control register that has no reset"; false; \
	elif grep -q "RESET CHECK FAIL" $(BENCH_DIR)/reset_bad/run.log; then \
	  echo "reset check failed on the patched copy, as it must"; \
	else \
	  tail -5 $(BENCH_DIR)/reset_bad/run.log; false; \
	fi

# the bench from a file list, in four states
# $(call simulate_bench,file list,bench,plusargs,log)
simulate_bench = $(SIM) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads $(THREADS) \
  --build-threads $(THREADS) $(3) > $(4) 2>&1 < /dev/null

# reset test of both grades at the grade's period, from an unknown start and from random starts of the design
GRADE_RESET := build/grade-reset
GRADE_RESET_BENCH := tests/fagaras_stu_grade_reset_tb.sv
GRADE_RESET_RUN = +period_ns=$(if $(filter 1250,$(GRADE)),0.8,0.8889) +reg_period_ns=5
GRADE_RESET_STARTS := 1 2 3 4 5 6 7 8
GRADE_RESET_SECONDS := 600

# bad copies of the grade's RTL, each with one reset term of the register port changed, the first
# six against the rule that an access meeting a core reset is performed once
# the configuration master as before that rule, with busy and ack cleared by the core reset
GRADE_RESET_PATCHES := tests/cases/grade_reset_bad_master.patch
# the configuration master loads busy with ack alone during the core reset
GRADE_RESET_PATCHES += tests/cases/grade_reset_bad_busy.patch
# a slice's performed flag is cleared by the core reset
GRADE_RESET_PATCHES += tests/cases/grade_reset_bad_performed.patch
# a slice's ack is cleared by the core reset
GRADE_RESET_PATCHES += tests/cases/grade_reset_bad_slice_ack.patch
# a slice's read data is cleared by the core reset
GRADE_RESET_PATCHES += tests/cases/grade_reset_bad_read_data.patch
# the near slice's copy of the far slice's ack is cleared by the core reset
GRADE_RESET_PATCHES += tests/cases/grade_reset_bad_north_ack.patch
# the register side's request is left out of the register port reset
GRADE_RESET_PATCHES += tests/cases/grade_reset_bad_request.patch
# reg_ack is driven without its gate
GRADE_RESET_PATCHES += tests/cases/grade_reset_bad_ack_gate.patch
# the output stage of the reg_ack gate synchronizer has no asynchronous set
GRADE_RESET_PATCHES += tests/cases/grade_reset_bad_reg_gate.patch

.PHONY: grade-reset grade-reset-bad grade-reset-netlist

# A start named by a number runs the design in two states from the simulator's random start of that
# seed, and the start named unknown in four states. A run that does not end in the verdict named
# sets failed.
# $(call grade_reset_runs,file list,folder,PASS or FAIL,random starts)
define grade_reset_runs
for start in unknown $(4); do \
  options=; \
  if [ $$start != unknown ]; then options="--two-state=random:$$start --two-state-module fagaras_stu +seed=$$start"; fi; \
  log=$(2)/run.$$start.log; \
  began=$$(date +%s%N); \
  timeout $(GRADE_RESET_SECONDS) $(call simulate_bench,$(1),fagaras_stu_grade_reset_tb,$(GRADE_RESET_RUN) $$options,$$log); \
  status=$$?; \
  verdict=$$(tail -1 $$log | grep -E '^BENCH (PASS|FAIL)'); \
  printf 'start %-8s %6d ms  %s\n' $$start $$((($$(date +%s%N) - began) / 1000000)) "$${verdict:-no verdict, exit $$status}"; \
  if [ "$${verdict%%:*}" != "BENCH $(3)" ] || { [ $(3) = PASS ] && [ $$status != 0 ]; }; then failed=1; fi; \
  if [ $(3) = FAIL ]; then grep -m1 '^ERROR at' $$log; fi; \
done
endef

grade-reset: eco-sources
	@mkdir -p $(GRADE_RESET)/rtl
	@printf '%s\n' $(ECO_RTL_SOURCES) $(BENCH_MODELS) $(GRADE_RESET_BENCH) > $(GRADE_RESET)/rtl/files.f
	@failed=0; \
	$(call grade_reset_runs,$(GRADE_RESET)/rtl/files.f,$(GRADE_RESET)/rtl,PASS,$(GRADE_RESET_STARTS)); \
	exit $$failed

# every run must fail on each bad copy, in a folder named after its patch
grade-reset-bad: eco-sources
	@rm -rf $(GRADE_RESET)/bad && mkdir -p $(GRADE_RESET)/bad
	@failed=0; \
	for patch in $(GRADE_RESET_PATCHES); do \
	  copy=$(GRADE_RESET)/bad/$$(basename $$patch .patch); \
	  mkdir -p $$copy && cp -r $(ECO_SOURCES)/rtl $$copy/ && patch -p1 -s -d $$copy < $$patch || exit 1; \
	  printf '%s\n' $(patsubst $(ECO_SOURCES)/%,$$copy/%,$(ECO_RTL_SOURCES)) $(BENCH_MODELS) $(GRADE_RESET_BENCH) \
	    > $$copy/files.f; \
	  echo "$$patch"; \
	  $(call grade_reset_runs,$$copy/files.f,$$copy,FAIL,$(GRADE_RESET_STARTS)); \
	done; \
	exit $$failed

# final netlists of both levels, stripped and modelled by the recipes of the latency runs, which a
# second make writes into this folder through links to the netlists named
GRADE_RESET_TOP ?= $(CHECKED_TOP)/final/fagaras_stu.v
GRADE_RESET_SLICE ?= $(CHECKED_SLICE)/handoff/stu_slice.v
GRADE_RESET_GATES := $(GRADE_RESET)/gates
GRADE_RESET_GATE_STARTS := 1 2

grade-reset-netlist:
	@mkdir -p $(GRADE_RESET_GATES)/top/final $(GRADE_RESET_GATES)/slice/handoff
	@for pair in top/final/fagaras_stu.v=$(abspath $(GRADE_RESET_TOP)) \
	  slice/handoff/stu_slice.v=$(abspath $(GRADE_RESET_SLICE)); do \
	  link=$(GRADE_RESET_GATES)/$${pair%%=*}; source=$${pair#*=}; \
	  test -f $$source || { echo "no netlist $$source"; exit 1; }; \
	  if [ "$$(readlink $$link)" != $$source ]; then \
	    ln -sfn $$source $$link && rm -f $(GRADE_RESET_GATES)/netlist/$$(basename $$link); \
	  fi; \
	done
	@$(MAKE) -s --no-print-directory -f $(ROOT_MAKEFILE) LATENCY=$(GRADE_RESET_GATES) CHECKS=$(GRADE_RESET_GATES) \
	  CHECKED_TOP=$(GRADE_RESET_GATES)/top CHECKED_SLICE=$(GRADE_RESET_GATES)/slice \
	  $(GRADE_RESET_GATES)/netlist/stu_slice.v $(GRADE_RESET_GATES)/netlist/fagaras_stu.v $(GRADE_RESET_GATES)/scan/cells.v
	@printf '%s\n' $(GRADE_RESET_GATES)/scan/cells.v $(BENCH_MODELS) $(GRADE_RESET_GATES)/netlist/stu_slice.v \
	  $(GRADE_RESET_GATES)/netlist/fagaras_stu.v $(GRADE_RESET_BENCH) > $(GRADE_RESET_GATES)/files.f
	@failed=0; \
	$(call grade_reset_runs,$(GRADE_RESET_GATES)/files.f,$(GRADE_RESET_GATES),PASS,$(GRADE_RESET_GATE_STARTS)); \
	exit $$failed

# counter write against a core reset, on the checked release's RTL at the grade's period, from three
# phases of reg_clk against clk
COUNTER_RESET := build/counter-reset
COUNTER_RESET_BENCH := tests/fagaras_stu_counter_reset_tb.sv
COUNTER_RESET_PATCH := tests/cases/counter_reset_bad.patch
COUNTER_RESET_SEEDS := 1 2 3
COUNTER_RESET_SECONDS := 300
COUNTER_RESET_RUN = +period_ns=$(if $(filter 1250,$(GRADE)),0.8,0.8889) +reg_period_ns=5

.PHONY: counter-reset counter-reset-bad

# A run that does not end in the verdict named sets failed, and so does a failing run that shows no
# repeated sequence number.
# $(call counter_reset_runs,file list,folder,PASS or FAIL)
define counter_reset_runs
for seed in $(COUNTER_RESET_SEEDS); do \
  log=$(2)/run.$$seed.log; \
  began=$$(date +%s%N); \
  timeout $(COUNTER_RESET_SECONDS) $(call simulate_bench,$(1),fagaras_stu_counter_reset_tb,$(COUNTER_RESET_RUN) +seed=$$seed,$$log); \
  status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
  printf 'seed %-3s %6d ms  %s\n' $$seed $$((($$(date +%s%N) - began) / 1000000)) "$${verdict:-no verdict, exit $$status}"; \
  if [ "$${verdict%%:*}" != "BENCH $(3)" ] || { [ $(3) = PASS ] && [ $$status != 0 ]; }; then failed=1; fi; \
  if [ $(3) = FAIL ]; then grep -m1 'took sequence number [0-9]* again' $$log || failed=1; fi; \
done
endef

counter-reset: $(filter eco-sources eco3-sources,$(CHECKED_LAYOUTS))
	@mkdir -p $(COUNTER_RESET)/rtl
	@printf '%s\n' $(CHECKED_RTL) $(BENCH_MODELS) $(COUNTER_RESET_BENCH) > $(COUNTER_RESET)/rtl/files.f
	@failed=0; \
	$(call counter_reset_runs,$(COUNTER_RESET)/rtl/files.f,$(COUNTER_RESET)/rtl,PASS); \
	exit $$failed

# every run must fail on a copy whose configuration master clears busy and ack in the core reset
counter-reset-bad: $(filter eco-sources eco3-sources,$(CHECKED_LAYOUTS))
	@rm -rf $(COUNTER_RESET)/bad && mkdir -p $(COUNTER_RESET)/bad/rtl
	@cp $(CHECKED_RTL) $(COUNTER_RESET)/bad/rtl/ && patch -p1 -s -d $(COUNTER_RESET)/bad < $(COUNTER_RESET_PATCH)
	@printf '%s\n' $(addprefix $(COUNTER_RESET)/bad/rtl/,$(notdir $(CHECKED_RTL))) $(BENCH_MODELS) $(COUNTER_RESET_BENCH) \
	  > $(COUNTER_RESET)/bad/files.f
	@failed=0; \
	$(call counter_reset_runs,$(COUNTER_RESET)/bad/files.f,$(COUNTER_RESET)/bad,FAIL); \
	exit $$failed
