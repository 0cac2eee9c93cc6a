# -----------------------------------------------------------------------------
# Makefile
# Front-end unit test, run from the project root
# -----------------------------------------------------------------------------

# make -f tests/unit/front_end/Makefile

BUILD   := build/front_end
UNIT    := tests/unit/front_end
CASES   := random full_scale channel single_predecessor ties
STEPS   := 6000
THREADS := 4

RTL := rtl/cloncurry_sova_pkg.sv \
       rtl/reset_synchronizer.sv \
       rtl/branch_metric.sv \
       rtl/add_compare_select.sv \
       rtl/early_decision.sv

.PHONY: test vectors bench

test: vectors bench
	@status=0; \
	for name in $(CASES); do \
	  $(BUILD)/obj/Vfront_end_tb +case=$$name > $(BUILD)/$$name.log; \
	  printf '%-20s %s\n' $$name "$$(grep -h -E '^(steps|BENCH)' $(BUILD)/$$name.log | tr '\n' ' ')"; \
	  grep -q '^BENCH PASS' $(BUILD)/$$name.log || status=1; \
	done; \
	$(BUILD)/obj/Vfront_end_tb +case=random +reset_at=1234 > $(BUILD)/reset.log; \
	printf '%-20s %s\n' reset "$$(grep -h -E '^(steps|BENCH)' $(BUILD)/reset.log | tr '\n' ' ')"; \
	grep -q '^BENCH PASS' $(BUILD)/reset.log || status=1; \
	exit $$status

vectors:
	python3 $(UNIT)/front_end_vectors.py --out $(BUILD)/cases --steps $(STEPS)

bench:
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module front_end_tb -Mdir $(BUILD)/obj $(RTL) $(UNIT)/front_end_tb.sv > $(BUILD)/verilator.log 2>&1
