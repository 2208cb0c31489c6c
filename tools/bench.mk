# testbench in Verilator and Poppy, run from the project root

BENCH_BUILD := build/bench
BENCH_TOP := hxu_tb
BENCH_PACKAGES := rtl/hxu_pkg.sv
BENCH_RTL := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v
BENCH_FILES := tb/hxu_tb_pkg.sv tb/hxu_tb.sv
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)
BENCH_RUNS := tb/bench_runs.txt
BENCH_PERIOD := 1.0
BENCH_SEED := 1
BENCH_JOBS ?= 0

VERILATOR ?= verilator
POPPY ?= poppy

BENCH_BINARY := $(BENCH_BUILD)/verilator/$(BENCH_TOP)
BENCH_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
  --Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) -j $(BENCH_JOBS)
BENCH_POPPY_FLAGS := --top $(BENCH_TOP) --seed $(BENCH_SEED) --cache $(BENCH_BUILD)/poppy

# one log per line of the run list $(3), in folder $(1), named like its plusargs; a run passes when it exits
# cleanly, reports no error and ends on BENCH PASS, not counting the simulator's own closing lines that start
# with '- '
define bench_loop
	mkdir -p $(1); \
	status=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q -E '^(ERROR|%Error|BENCH FAIL)' $$log; then \
	    status=1; \
	    verdict=$$(grep -m 1 -E '^(ERROR|%Error|BENCH FAIL)' $$log | cut -c 1-160); \
	  fi; \
	  printf '%-24s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	done < $(3); \
	exit $$status
endef

.PHONY: bench bench-build bench-sim bench-one bench-sim-one bench-depth bench-depth-one bench-depth-sim

VERILATOR_PROGRAM := $(shell command -v $(VERILATOR))

$(call stamp,bench/verilator,$(BENCH_SOURCES) $(VERILATOR_PROGRAM),$(VERILATOR) $(BENCH_VERILATOR_FLAGS))
$(BENCH_BINARY): $(STAMPS)/bench/verilator
	mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 || \
	  (tail -n 30 $(BENCH_BUILD)/verilator.log; exit 1)

$(BENCH_BUILD)/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	@$(call bench_loop,$(BENCH_BUILD)/verilator,$(BENCH_BINARY),$(BENCH_RUNS))

bench-sim: $(BENCH_BUILD)/files.f
	@$(call bench_loop,$(BENCH_BUILD)/poppy,$(POPPY) sim -f $(BENCH_BUILD)/files.f $(BENCH_POPPY_FLAGS),$(BENCH_RUNS))

# make bench-one ARGS="+test=stalls +seed=2"
bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) $(ARGS) +period_ns=$(BENCH_PERIOD)

bench-sim-one: $(BENCH_BUILD)/files.f
	$(POPPY) sim -f $(BENCH_BUILD)/files.f $(BENCH_POPPY_FLAGS) $(ARGS) +period_ns=$(BENCH_PERIOD)

# the bench at another FIFO depth, from a copy of the package with FIFO_DEPTH replaced, on a run list of its own:
# make bench-depth BENCH_DEPTH=4, make bench-depth-one BENCH_DEPTH=4 ARGS="+test=idle_reset", and
# make bench-depth-sim BENCH_DEPTH=4 in the simulator
BENCH_DEPTH ?= 4
BENCH_DEPTH_BUILD := build/bench_depth$(BENCH_DEPTH)
BENCH_DEPTH_PACKAGE := $(BENCH_DEPTH_BUILD)/hxu_pkg.sv
BENCH_DEPTH_RUNS := tb/bench_runs_depth.txt
BENCH_DEPTH_SOURCES := $(BENCH_MODELS) $(BENCH_DEPTH_PACKAGE) $(filter-out $(BENCH_PACKAGES),$(BENCH_RTL)) $(BENCH_FILES)
BENCH_DEPTH_BINARY := $(BENCH_DEPTH_BUILD)/verilator/$(BENCH_TOP)
BENCH_DEPTH_FLAGS := $(subst $(BENCH_BUILD)/verilator,$(BENCH_DEPTH_BUILD)/verilator,$(BENCH_VERILATOR_FLAGS))

$(BENCH_DEPTH_PACKAGE): $(BENCH_PACKAGES)
	mkdir -p $(@D)
	sed -E 's/(localparam int FIFO_DEPTH = )[0-9]+;/\1$(BENCH_DEPTH);/' $< > $@.tmp
	grep -q 'localparam int FIFO_DEPTH = $(BENCH_DEPTH);' $@.tmp || (echo "no FIFO_DEPTH in $<"; rm -f $@.tmp; exit 1)
	mv $@.tmp $@

$(call stamp,bench_depth$(BENCH_DEPTH)/verilator,$(BENCH_DEPTH_SOURCES) $(BENCH_PACKAGES) $(VERILATOR_PROGRAM),\
  $(VERILATOR) $(BENCH_DEPTH_FLAGS))
$(BENCH_DEPTH_BINARY): $(STAMPS)/bench_depth$(BENCH_DEPTH)/verilator $(BENCH_DEPTH_PACKAGE)
	mkdir -p $(BENCH_DEPTH_BUILD)/verilator
	$(VERILATOR) $(BENCH_DEPTH_FLAGS) $(BENCH_DEPTH_SOURCES) > $(BENCH_DEPTH_BUILD)/verilator.log 2>&1 || \
	  (tail -n 30 $(BENCH_DEPTH_BUILD)/verilator.log; exit 1)

bench-depth: $(BENCH_DEPTH_BINARY)
	@$(call bench_loop,$(BENCH_DEPTH_BUILD)/verilator,$(BENCH_DEPTH_BINARY),$(BENCH_DEPTH_RUNS))

bench-depth-one: $(BENCH_DEPTH_BINARY)
	$(BENCH_DEPTH_BINARY) $(ARGS) +period_ns=$(BENCH_PERIOD)

$(BENCH_DEPTH_BUILD)/files.f: $(BENCH_DEPTH_SOURCES)
	printf '%s\n' $(BENCH_DEPTH_SOURCES) > $@

bench-depth-sim: $(BENCH_DEPTH_BUILD)/files.f
	@$(call bench_loop,$(BENCH_DEPTH_BUILD)/poppy,$(POPPY) sim -f $< $(subst $(BENCH_BUILD)/poppy,$(BENCH_DEPTH_BUILD)/poppy,$(BENCH_POPPY_FLAGS)),$(BENCH_DEPTH_RUNS))

# the bench with the late synchronizer model in place of rtl/hxu_sync.sv, on a run list of its own, with logs in
# a folder for each percentage: make bench-late BENCH_LATE_PERCENT=50, make bench-late-one ARGS="+test=fab_reset",
# and make bench-late-sim in the simulator. The model reads the bench package, which therefore comes first.
BENCH_LATE_PERCENT ?= 50
BENCH_LATE_BUILD := build/bench_late
BENCH_LATE_MODEL := tb/models/hxu_sync_late.sv
BENCH_LATE_RUNS := tb/bench_runs_late.txt
BENCH_LATE_SOURCES := $(BENCH_PACKAGES) tb/hxu_tb_pkg.sv $(BENCH_MODELS) $(BENCH_LATE_MODEL) \
  $(filter-out $(BENCH_PACKAGES) rtl/hxu_sync.sv,$(BENCH_RTL)) tb/hxu_tb.sv
BENCH_LATE_BINARY := $(BENCH_LATE_BUILD)/verilator/$(BENCH_TOP)
BENCH_LATE_FLAGS := $(subst $(BENCH_BUILD)/verilator,$(BENCH_LATE_BUILD)/verilator,$(BENCH_VERILATOR_FLAGS))
BENCH_LATE_POPPY_FLAGS := $(subst $(BENCH_BUILD)/poppy,$(BENCH_LATE_BUILD)/poppy,$(BENCH_POPPY_FLAGS))

.PHONY: bench-late bench-late-build bench-late-one bench-late-sim bench-late-sim-one

$(call stamp,bench_late/verilator,$(BENCH_LATE_SOURCES) $(VERILATOR_PROGRAM),$(VERILATOR) $(BENCH_LATE_FLAGS))
$(BENCH_LATE_BINARY): $(STAMPS)/bench_late/verilator
	mkdir -p $(BENCH_LATE_BUILD)/verilator
	$(VERILATOR) $(BENCH_LATE_FLAGS) $(BENCH_LATE_SOURCES) > $(BENCH_LATE_BUILD)/verilator.log 2>&1 || \
	  (tail -n 30 $(BENCH_LATE_BUILD)/verilator.log; exit 1)

$(BENCH_LATE_BUILD)/files.f: $(BENCH_LATE_SOURCES)
	mkdir -p $(BENCH_LATE_BUILD)
	printf '%s\n' $(BENCH_LATE_SOURCES) > $@

bench-late-build: $(BENCH_LATE_BINARY)

bench-late: $(BENCH_LATE_BINARY)
	@$(call bench_loop,$(BENCH_LATE_BUILD)/verilator_$(BENCH_LATE_PERCENT),\
	  $(BENCH_LATE_BINARY) +late_percent=$(BENCH_LATE_PERCENT),$(BENCH_LATE_RUNS))

bench-late-one: $(BENCH_LATE_BINARY)
	$(BENCH_LATE_BINARY) +late_percent=$(BENCH_LATE_PERCENT) $(ARGS) +period_ns=$(BENCH_PERIOD)

bench-late-sim: $(BENCH_LATE_BUILD)/files.f
	@$(call bench_loop,$(BENCH_LATE_BUILD)/poppy_$(BENCH_LATE_PERCENT),$(POPPY) sim -f $< $(BENCH_LATE_POPPY_FLAGS) \
	  +late_percent=$(BENCH_LATE_PERCENT),$(BENCH_LATE_RUNS))

bench-late-sim-one: $(BENCH_LATE_BUILD)/files.f
	$(POPPY) sim -f $< $(BENCH_LATE_POPPY_FLAGS) +late_percent=$(BENCH_LATE_PERCENT) $(ARGS) +period_ns=$(BENCH_PERIOD)

# the late bench on a copy of one RTL file with a sed edit, to show that the bench fails a faulty design; the
# copy stays in the build folder: make bench-late-edit BENCH_EDIT_FILE=hxu_port.sv BENCH_EDIT='s/a/b/'
# ARGS="+test=reset_gap"
BENCH_EDIT_FILE ?= hxu_port.sv
BENCH_EDIT ?=
BENCH_EDIT_BUILD := build/bench_late_edit
BENCH_EDIT_COPY := $(BENCH_EDIT_BUILD)/$(BENCH_EDIT_FILE)
BENCH_EDIT_SOURCES := $(subst rtl/$(BENCH_EDIT_FILE),$(BENCH_EDIT_COPY),$(BENCH_LATE_SOURCES))
BENCH_EDIT_BINARY := $(BENCH_EDIT_BUILD)/verilator/$(BENCH_TOP)
BENCH_EDIT_FLAGS := $(subst $(BENCH_BUILD)/verilator,$(BENCH_EDIT_BUILD)/verilator,$(BENCH_VERILATOR_FLAGS))

.PHONY: bench-late-edit

$(call stamp,bench_late_edit/copy,rtl/$(BENCH_EDIT_FILE),$(BENCH_EDIT))
$(BENCH_EDIT_COPY): $(STAMPS)/bench_late_edit/copy
	mkdir -p $(@D)
	sed -E '$(BENCH_EDIT)' rtl/$(BENCH_EDIT_FILE) > $@.tmp
	! cmp -s rtl/$(BENCH_EDIT_FILE) $@.tmp || (echo "the edit leaves rtl/$(BENCH_EDIT_FILE) as it is"; rm $@.tmp; exit 1)
	mv $@.tmp $@

$(call stamp,bench_late_edit/verilator,$(BENCH_EDIT_SOURCES) $(VERILATOR_PROGRAM),$(VERILATOR) $(BENCH_EDIT_FLAGS))
$(BENCH_EDIT_BINARY): $(STAMPS)/bench_late_edit/verilator
	mkdir -p $(BENCH_EDIT_BUILD)/verilator
	$(VERILATOR) $(BENCH_EDIT_FLAGS) $(BENCH_EDIT_SOURCES) > $(BENCH_EDIT_BUILD)/verilator.log 2>&1 || \
	  (tail -n 30 $(BENCH_EDIT_BUILD)/verilator.log; exit 1)

bench-late-edit: $(BENCH_EDIT_BINARY)
	$(BENCH_EDIT_BINARY) +late_percent=$(BENCH_LATE_PERCENT) $(ARGS) +period_ns=$(BENCH_PERIOD)
