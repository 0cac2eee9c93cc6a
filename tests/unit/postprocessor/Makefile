# -----------------------------------------------------------------------------
# Makefile
# Postprocessor unit test and cell count
# -----------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/postprocessor
PYTHON  ?= python3
THREADS := 4

STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

PACKAGE ?= $(ROOT)/rtl/cloncurry_sova_pkg.sv

RTL := $(PACKAGE) \
       $(BUILD)/clock_gate.sv \
       $(ROOT)/rtl/sram_two_port_256x32.sv \
       $(ROOT)/rtl/reorder_buffer.sv \
       $(ROOT)/rtl/block_analyzer.sv \
       $(ROOT)/rtl/flip_set_search.sv \
       $(ROOT)/rtl/parity_postprocessor.sv

MODELS := $(SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
          $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(STDCELL)/verilog/sg13g2_stdcell.v \
          $(STDCELL)/verilog/sg13g2_udp.v

BENCH := parity_postprocessor_tb.sv

# Case name and generator arguments
CASES := flips0 flips1 flips2 flips3 vary reset
ARGS_flips0 := --seed 10 --max-flips 0 --cycles 6000
ARGS_flips1 := --seed 11 --max-flips 1 --cycles 6000
ARGS_flips2 := --seed 12 --max-flips 2 --cycles 6000
ARGS_flips3 := --seed 13 --max-flips 3 --cycles 9000
ARGS_vary   := --seed 14 --max-flips vary --cycles 9000
ARGS_reset  := --seed 15 --max-flips vary --cycles 2500 5000 4000

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

.PHONY: all test icarus synth clean

all: test

# The wrapper names its cell instance "cell", a reserved word that Verilator
# and Icarus reject, so the simulations read a copy with the instance renamed.
$(BUILD)/clock_gate.sv: $(ROOT)/rtl/clock_gate.sv
	mkdir -p $(BUILD)
	sed 's/^\(  sg13g2_slgcp_1\) cell (/\1 gate (/' $< > $@

$(BUILD)/verilator/Vparity_postprocessor_tb: $(RTL) $(BENCH)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module parity_postprocessor_tb \
	  --Mdir $(BUILD)/verilator -o Vparity_postprocessor_tb \
	  $(RTL) $(MODELS) $(BENCH)

$(BUILD)/vectors/%/summary.hex: generate_vectors.py $(PACKAGE)
	$(PYTHON) generate_vectors.py $(ARGS_$*) --package $(PACKAGE) --out $(BUILD)/vectors/$*

test: $(BUILD)/verilator/Vparity_postprocessor_tb $(foreach c,$(CASES),$(BUILD)/vectors/$(c)/summary.hex)
	@status=0; \
	for c in $(CASES); do \
	  echo "== $$c"; \
	  $(BUILD)/verilator/Vparity_postprocessor_tb +vectors=$(BUILD)/vectors/$$c \
	    > $(BUILD)/$$c.log 2>&1; \
	  grep -E "ERROR|Error|cycles|UNIT" $(BUILD)/$$c.log | head -20; \
	  grep -q "UNIT PASS" $(BUILD)/$$c.log || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Icarus, four-state
# -----------------------------------------------------------------------------

# Icarus does not take the package's unpacked array parameter (the state
# table, which this unit does not use), so it reads a copy without it.
$(BUILD)/icarus_pkg.sv: $(PACKAGE)
	mkdir -p $(BUILD)
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  sys.stdout.write(re.sub(r'\n  localparam logic \[3:0\] STATE_CODE .*?\};\n', '\n', text, flags=re.S))" \
	  $< > $@

icarus: $(BUILD)/icarus_pkg.sv $(BUILD)/clock_gate.sv $(foreach c,$(CASES),$(BUILD)/vectors/$(c)/summary.hex)
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/parity_postprocessor_tb.vvp \
	  -s parity_postprocessor_tb $(BUILD)/icarus_pkg.sv $(filter-out %_pkg.sv,$(RTL)) \
	  $(MODELS) $(BENCH) 2> $(BUILD)/icarus_build.log
	@status=0; \
	for c in $(CASES); do \
	  echo "== $$c (icarus)"; \
	  vvp -n $(BUILD)/parity_postprocessor_tb.vvp +vectors=$(BUILD)/vectors/$$c \
	    > $(BUILD)/$$c.icarus.log 2>&1; \
	  grep -E "ERROR|Error|cycles|UNIT" $(BUILD)/$$c.icarus.log | head -20; \
	  grep -q "UNIT PASS" $(BUILD)/$$c.icarus.log || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Cell count
# -----------------------------------------------------------------------------

synth: $(BUILD)/clock_gate.sv
	cd $(BUILD) && yosys -q -l $(BUILD)/synth.log -c $(CURDIR)/synthesize.tcl

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/vectors $(BUILD)/*.log $(BUILD)/*.vvp
