EQUIVALENCE_CHECKER = eqcheck
EQUIVALENCE_DIR = build/eq
EQUIVALENCE_SCRIPTS = tools/equivalence
EQUIVALENCE_BUDGET ?= 1800
EQUIVALENCE_STAGE ?= 5_3_fillcell
EQUIVALENCE_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
LAYOUT_NETLIST = $(EQUIVALENCE_DIR)/netlists/$(EQUIVALENCE_STAGE).v

.PHONY: equivalence_synth equivalence_layout equivalence_bad

# REFERENCE, NETLIST COPY AND JOB

# The scan chains drive scan_out only in the layout, and the RTL ties it low,
# so the port is left out of the reference and of the netlist copy.
define equivalence_inputs
	rm -rf $(EQUIVALENCE_DIR)/$(1) && mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	$(SYNTHESIS) ref --top impatiens_pfb -G L=$(LANES) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  --remove-port scan_out --threads $(THREADS) --findings $(EQUIVALENCE_DIR)/$(1)/in/ref.findings \
	  -o $(EQUIVALENCE_DIR)/$(1)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/$(1)/ref.log 2>&1 \
	  || { cat $(EQUIVALENCE_DIR)/$(1)/ref.log; exit 1; }
	python3 $(EQUIVALENCE_SCRIPTS)/prepare.py --top impatiens_pfb --netlist $(2) --work $(EQUIVALENCE_DIR)/$(1) \
	  --template $(EQUIVALENCE_SCRIPTS)/job.yaml.in --lib $(EQUIVALENCE_LIBS) --threads $(THREADS) \
	  --budget $(EQUIVALENCE_BUDGET) --remove-port scan_out $(3)
endef

# RUN

# The checker refuses a path through a symbolic link, and build is one, so it
# runs in the real folder. The summary fails on any exit code or verdict other
# than the one expected.
define equivalence_run
	cd -P $(EQUIVALENCE_DIR)/$(1) && { $(EQUIVALENCE_CHECKER) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	python3 $(EQUIVALENCE_SCRIPTS)/summary.py --name equivalence_$(1) --expect $(2) $(EQUIVALENCE_DIR)/$(1)
endef

# TARGETS

equivalence_synth: $(STAMPS)/synth.sha256
	$(call equivalence_inputs,synth,$(NETLIST))
	$(call equivalence_run,synth,equivalent)

equivalence_layout: $(STAMPS)/$(EQUIVALENCE_STAGE).sha256
	mkdir -p $(dir $(LAYOUT_NETLIST))
	LAYOUT_ODB=$(RESULTS)/$(EQUIVALENCE_STAGE).odb LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
	  $(LAYOUT) -threads $(THREADS) -exit $(EQUIVALENCE_SCRIPTS)/write_netlist.tcl > $(LAYOUT_NETLIST:.v=.log) 2>&1 \
	  || { cat $(LAYOUT_NETLIST:.v=.log); exit 1; }
	$(call equivalence_inputs,layout,$(LAYOUT_NETLIST),--template $(EQUIVALENCE_SCRIPTS)/job_layout.yaml.in)
	$(call equivalence_run,layout,equivalent)

# The check must reject the synthesized netlist with its first NAND2 made a
# NOR2. The netlist has to pass as it is first, or a stale one would pass here.
equivalence_bad: equivalence_synth
	$(call equivalence_inputs,bad,$(NETLIST),--swap-gate sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1)
	$(call equivalence_run,bad,different)

# ECO NETLIST

# The ECO's final netlist against the RTL, and against the frozen layout's
# final netlist standing as the golden design.
ECO_NETLIST_DIR = $(EQUIVALENCE_DIR)/netlists
ECO_NETLIST = $(ECO_NETLIST_DIR)/eco.v
FROZEN_NETLIST = $(ECO_NETLIST_DIR)/frozen.v

define write_layout_netlist
	mkdir -p $(ECO_NETLIST_DIR)
	LAYOUT_ODB=$(1) LAYOUT_NETLIST=$(2) $(LAYOUT) -threads $(THREADS) -exit $(EQUIVALENCE_SCRIPTS)/write_netlist.tcl \
	  > $(2:.v=.log) 2>&1 || { cat $(2:.v=.log); exit 1; }
endef

.PHONY: equivalence_eco equivalence_eco_frozen

equivalence_eco: $(STAMPS)/eco_final.sha256
	$(call write_layout_netlist,$(ECO_RESULTS)/6_final.odb,$(ECO_NETLIST))
	$(call equivalence_inputs,eco,$(ECO_NETLIST),--template $(EQUIVALENCE_SCRIPTS)/job_layout.yaml.in)
	$(call equivalence_run,eco,equivalent)

equivalence_eco_frozen: $(STAMPS)/eco_final.sha256
	$(call write_layout_netlist,$(ECO_RESULTS)/6_final.odb,$(ECO_NETLIST))
	$(call write_layout_netlist,$(RESULTS)/6_final.odb,$(FROZEN_NETLIST))
	$(call equivalence_inputs,eco_frozen,$(ECO_NETLIST),--template $(EQUIVALENCE_SCRIPTS)/job_frozen.yaml.in \
	  --golden-netlist $(FROZEN_NETLIST))
	$(call equivalence_run,eco_frozen,equivalent)

# The ECO job must reject the ECO netlist with its first NAND2 made a NOR2.
.PHONY: equivalence_eco_frozen_bad
equivalence_eco_frozen_bad: equivalence_eco_frozen
	$(call equivalence_inputs,eco_frozen_bad,$(ECO_NETLIST),--template $(EQUIVALENCE_SCRIPTS)/job_frozen.yaml.in \
	  --golden-netlist $(FROZEN_NETLIST) --swap-gate sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1)
	$(call equivalence_run,eco_frozen_bad,different)
