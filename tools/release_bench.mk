OWN_CHECKS += check-write-back

RELEASE_BENCH_FILES = $(call release_files,$(CHECKS_ROOT)) $(CHECKS_ROOT)/model/cells/ICGx1_ASAP7_75t_R.sv \
  $(SRAM_MODELS) $(CHECKS_ROOT)/tb/rob_release_tb.sv

.PHONY: check-write-back

# the release partition's own bench with a lone word starved of idle write-backs, in the simulator
check-write-back:
	@mkdir -p $(CHECKS)/release_bench
	@command -v poppy > /dev/null || { echo "FAIL check-write-back: poppy not found"; exit 1; }
	@status=0; \
	timeout 900 poppy sim --top rob_release_tb --seed 1 --threads 4 --timescale 1ns/1ps \
	  $(RELEASE_BENCH_FILES) +test=starved_skips +period_ns=0.941 > $(CHECKS)/release_bench/starved_skips.log 2>&1 || status=$$?; \
	grep -m 2 -E '^BENCH FAIL|^ERROR' $(CHECKS)/release_bench/starved_skips.log || true; \
	grep -E '^FIGURE|^starved_skips:|^BENCH (PASS|FAIL)' $(CHECKS)/release_bench/starved_skips.log | grep -v ' at ' | tail -4 || true; \
	if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(CHECKS)/release_bench/starved_skips.log | tail -1)" != "BENCH PASS" ]; then \
	  echo "FAIL check-write-back: exit $$status, see $(CHECKS)/release_bench/starved_skips.log"; exit 1; \
	fi; \
	echo "ok   check-write-back"
