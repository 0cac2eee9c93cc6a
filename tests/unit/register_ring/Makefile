# -----------------------------------------------------------------------------
# Makefile
# Register ring unit testbench and trial synthesis
# -----------------------------------------------------------------------------

ROOT       := $(abspath ../../..)
BUILD      := $(ROOT)/build/register_ring
CELL_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LIBERTY    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
THREADS    := 2

RTL := $(ROOT)/rtl/cloncurry_sova_pkg.sv \
       $(ROOT)/rtl/synchronizer.sv \
       $(ROOT)/rtl/reset_synchronizer.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/register_ring.sv

# Clock periods in ps: the specification's pair, then two unrelated pairs
RUNS := "+core_ps=7140 +ring_ps=40000 +seed=1" \
        "+core_ps=7143 +ring_ps=39971 +seed=2" \
        "+core_ps=11317 +ring_ps=38003 +seed=3" \
        "+core_ps=97013 +ring_ps=40000 +seed=4"

.PHONY: test synth clean

# ---------------------------------------------------------------- testbench ---

$(BUILD)/obj_dir/Vregister_ring_tb: $(RTL) register_ring_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module register_ring_tb --Mdir $(BUILD)/obj_dir \
	  $(RTL) register_ring_tb.sv \
	  $(CELL_MODEL)/sg13g2_udp.v $(CELL_MODEL)/sg13g2_stdcell.v \
	  > $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; exit 1)

test: $(BUILD)/obj_dir/Vregister_ring_tb
	@status=0; \
	for run in $(RUNS); do \
	  echo "run $$run"; \
	  $(BUILD)/obj_dir/Vregister_ring_tb $$run > $(BUILD)/run.log 2>&1; \
	  grep -E "SUMMARY|BENCH" $(BUILD)/run.log; \
	  tail -n 20 $(BUILD)/run.log | grep -q "^BENCH PASS" || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- synthesis ---

synth: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p " \
	  read_liberty -lib $(LIBERTY); \
	  read_slang $(RTL) --top register_ring; \
	  synth -top register_ring -flatten; \
	  dfflibmap -liberty $(LIBERTY); \
	  abc -liberty $(LIBERTY); \
	  opt_clean; \
	  tee -o $(BUILD)/synth_stat.txt stat -liberty $(LIBERTY)"
	@grep -E "Number of cells|cells$$" $(BUILD)/synth_stat.txt | head -3

clean:
	rm -rf $(BUILD)/obj_dir
