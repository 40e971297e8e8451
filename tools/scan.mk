# SCAN SHIFT SIMULATION
# Included by the Makefile after the flow settings (RESULTS, PDK_ROOT).

SCAN_DIR = build/scan
SCAN_THREADS ?= 4
SCAN_TIME_LIMIT ?= 900
SCAN_BAD_CHAIN ?= 5
SCAN_LAYOUT = /usr/local/bin/laypnr
SCAN_SIMULATOR = poppy

# The last stage that the layout flow has left, unless one is named
SCAN_STAGES = 6_final 5_route 5_3_fillcell
ifndef SCAN_STAGE
SCAN_STAGE := $(or $(firstword $(foreach stage,$(SCAN_STAGES),$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage)))),6_final)
endif
SCAN_SOURCE = $(RESULTS)/$(SCAN_STAGE).odb
SCAN_NETLIST_DIR = $(SCAN_DIR)/netlist
SCAN_ODB = $(SCAN_NETLIST_DIR)/$(SCAN_STAGE).odb
SCAN_NETLIST = $(SCAN_NETLIST_DIR)/$(SCAN_STAGE).v

SCAN_KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_CELLS = $(SCAN_KIT_VERILOG)/sky130_fd_sc_hd.v
SCAN_PRIMITIVES = $(SCAN_KIT_VERILOG)/primitives.v
SCAN_SRAM_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SCAN_SRAM = $(SCAN_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: scan_prepare scan_shift_sim scan_shift_sim_bad

# MODELS

# A run-time copy of the SRAM model that keeps quiet. Shifting random words
# through the address registers sets both ports to one address on many
# cycles, and the model's warning about it would fill the log.
$(SCAN_SRAM): $(SCAN_SRAM_SOURCE)
	mkdir -p $(dir $@)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
	  -e 's/^\( *\)\$$display(\$$time," WARNING: Writing and reading/\1if (VERBOSE) $$display($$time," WARNING: Writing and reading/' $< > $@
	grep -q 'if (VERBOSE) $$display($$time," WARNING' $@

# NETLIST AND CHAIN TABLE

# The flow may be rerun meanwhile, so the database is copied first and the
# copy compared with its source.
scan_prepare: $(SCAN_SRAM)
	@test -f $(SCAN_SOURCE) || { echo "scan: $(SCAN_SOURCE) is missing"; ls $(RESULTS); exit 1; }
	@for stage in $(SCAN_STAGES); do test ! $(RESULTS)/$$stage.odb -nt $(SCAN_SOURCE) \
	  || echo "scan: note that $$stage.odb is newer than $(SCAN_STAGE).odb, which is simulated"; done
	rm -rf $(SCAN_NETLIST_DIR) && mkdir -p $(SCAN_NETLIST_DIR)
	cp $(SCAN_SOURCE) $(SCAN_ODB) && cmp $(SCAN_SOURCE) $(SCAN_ODB)
	LAYOUT_ODB=$(SCAN_ODB) LAYOUT_NETLIST=$(SCAN_NETLIST) $(SCAN_LAYOUT) -threads $(SCAN_THREADS) \
	  -exit tools/equivalence/write_netlist.tcl > $(SCAN_NETLIST_DIR)/write_netlist.log 2>&1 \
	  || { cat $(SCAN_NETLIST_DIR)/write_netlist.log; exit 1; }
	python3 tests/scan/scan_chains.py --netlist $(SCAN_NETLIST) --models $(SCAN_CELLS) $(SCAN_SRAM) \
	  --out $(SCAN_NETLIST_DIR)

# SIMULATION

# Zero-delay cell models, as in the testbench runs. The wall-clock limit
# covers compilation too, and an exit code of 124 from it is a time-out.
define scan_simulate
	rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	/usr/bin/time -q -f %e -o $(SCAN_DIR)/$(1)/seconds timeout $(SCAN_TIME_LIMIT) \
	  $(SCAN_SIMULATOR) sim --threads $(SCAN_THREADS) --timescale 1ns/1ps --top scan_shift_tb \
	  -DFUNCTIONAL -DUNIT_DELAY= -nospecify -I $(SCAN_NETLIST_DIR) \
	  $(SCAN_PRIMITIVES) -v $(SCAN_CELLS) $(SCAN_SRAM) $(2) tests/scan/scan_shift_tb.sv \
	  > $(SCAN_DIR)/$(1)/sim.log 2>&1; echo $$? > $(SCAN_DIR)/$(1)/exit_code
endef

define scan_report
	python3 tests/scan/scan_report.py --chains $(SCAN_NETLIST_DIR)/chains.json --log $(SCAN_DIR)/$(1)/sim.log \
	  --exit-code $(SCAN_DIR)/$(1)/exit_code --seconds $(SCAN_DIR)/$(1)/seconds $(2) > $(SCAN_DIR)/$(1)/report.txt; \
	  status=$$?; cat $(SCAN_DIR)/$(1)/report.txt; exit $$status
endef

# TARGETS

scan_shift_sim: scan_prepare
	$(call scan_simulate,shift,$(SCAN_NETLIST_DIR)/impatiens_pfb_sim.v)
	@$(call scan_report,shift)

# The same simulation on a copy with two scan connections of one chain
# swapped must fail that chain and pass the others.
scan_shift_sim_bad: scan_prepare
	mkdir -p $(SCAN_DIR)/bad_netlist
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST_DIR)/impatiens_pfb_sim.v \
	  --chains $(SCAN_NETLIST_DIR)/chains.json --chain $(SCAN_BAD_CHAIN) --out $(SCAN_DIR)/bad_netlist/impatiens_pfb_sim.v \
	  --record $(SCAN_DIR)/bad_netlist/broken.json
	$(call scan_simulate,shift_bad,$(SCAN_DIR)/bad_netlist/impatiens_pfb_sim.v)
	@$(call scan_report,shift_bad,--simulated $(SCAN_DIR)/bad_netlist/impatiens_pfb_sim.v --broken $(SCAN_DIR)/bad_netlist/broken.json)
