# TESTBENCH
# The simulator's command line is SIM_RUN in tools/tools.mk, called with the
# top, the sources, the cell libraries and the defines. Sign-off runs the
# same bench in Verilator, which bench-verilator repeats.

BENCH_DESIGN ?= design.json
BENCH_OUT ?= build/tb
BENCH_THREADS ?= 4
BENCH_RUNNER = python3 tools/run_bench.py --design $(BENCH_DESIGN)

BENCH_RTL = $(shell $(BENCH_RUNNER) --print-files files)
BENCH_SOURCES = $(shell $(BENCH_RUNNER) --print-files bench)
BENCH_L8_TOP = tb/impatiens_pfb_tb_l8.sv

# Kit models, with the SRAM's read and write messages turned off in a copy
BENCH_KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CELLS = $(BENCH_KIT_VERILOG)/sky130_fd_sc_hd.v
BENCH_PRIMITIVES = $(BENCH_KIT_VERILOG)/primitives.v
BENCH_SRAM = $(BENCH_OUT)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
BENCH_DEFINES = FUNCTIONAL UNIT_DELAY=

$(BENCH_SRAM): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# SIGN-OFF'S SIMULATOR
BENCH_VERILATOR_BIN = $(BENCH_OUT)/verilator/Vimpatiens_pfb_tb

$(BENCH_VERILATOR_BIN): $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  $(addprefix -D,$(BENCH_DEFINES)) --top-module impatiens_pfb_tb -Mdir $(BENCH_OUT)/verilator \
	  $(BENCH_PRIMITIVES) -v $(BENCH_CELLS) $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES)

bench-verilator: $(BENCH_VERILATOR_BIN)
	$(BENCH_RUNNER) --logs $(BENCH_OUT)/verilator/runs --extra +period_ns=9.4117 -- $(BENCH_VERILATOR_BIN)

# FOUR-STATE SIMULATOR
bench-sim: $(BENCH_SRAM)
	$(BENCH_RUNNER) --logs $(BENCH_OUT)/sim/runs -- \
	  $(call SIM_RUN,impatiens_pfb_tb,$(BENCH_PRIMITIVES) $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES),$(BENCH_CELLS),$(BENCH_DEFINES))

# Eight lanes, 132 cycles a frame
bench-l8: $(BENCH_SRAM)
	$(BENCH_RUNNER) --logs $(BENCH_OUT)/l8/runs -- \
	  $(call SIM_RUN,impatiens_pfb_tb_l8,$(BENCH_PRIMITIVES) $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_L8_TOP),$(BENCH_CELLS),$(BENCH_DEFINES))

# No control output unknown once both resets have acted
bench-xcheck: $(BENCH_SRAM)
	$(BENCH_RUNNER) --logs $(BENCH_OUT)/xcheck --plusargs +test=xcheck -- \
	  $(call SIM_RUN,impatiens_pfb_tb,$(BENCH_PRIMITIVES) $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES),$(BENCH_CELLS),$(BENCH_DEFINES))

# The same check on a top with one output left undriven must fail
bench-xcheck-fault:
	$(BENCH_RUNNER) --logs $(BENCH_OUT)/xcheck_fault --plusargs +test=xcheck --expect-fail "control output unknown" -- \
	  $(call SIM_RUN,impatiens_pfb_tb,tests/cases/xcheck_undriven_output.sv $(BENCH_SOURCES),,)

bench-all: bench-verilator bench-sim bench-l8 bench-xcheck bench-xcheck-fault

.PHONY: bench-verilator bench-sim bench-l8 bench-xcheck bench-xcheck-fault bench-all
