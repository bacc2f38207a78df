# BENCH WITHDRAW, NEGATIVE
# The bench's renc_stop run must fail on RTL built without CMP_RENC_WITHDRAW, here release 1.0's
# from design.json, with the metal revision's bench defines less that one. There a request that
# the stopped re-encoder had queued behind a waiting burst still goes out, so the run must report
# the old-code read after the stop, the write-back held behind a fetch going out after it, and the
# read after the base write still at the old base.
include tools/bench.mk

BENCH_WITHDRAW_DIR = $(BUILD_DIR)/tb_withdraw/negative
BENCH_WITHDRAW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_WITHDRAW_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal.json"))["bench"]["files"]))')
BENCH_WITHDRAW_DEFINES := $(filter-out CMP_RENC_WITHDRAW,$(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal.json"))["bench"]["defines"]))'))

bench-withdraw-negative:
	rm -rf $(BENCH_WITHDRAW_DIR)
	$(call expect_bench_failure,$(BENCH_WITHDRAW_RTL),$(BENCH_WITHDRAW_TB),bormio_cmp_tb,$(BENCH_WITHDRAW_DEFINES),+test=renc_stop +period_ns=10,$(BENCH_WITHDRAW_DIR))
	grep '^CHECK FAIL .*: ABORT with an old-code read waiting: old-code read at [0-9a-f]* rose ' $(BENCH_WITHDRAW_DIR)/bench.log
	grep '^CHECK FAIL .*: RENC_EN cleared with an old-code read waiting: old-code read at [0-9a-f]* rose ' $(BENCH_WITHDRAW_DIR)/bench.log
	grep '^CHECK FAIL .*: ABORT with a write-back held behind a fetch: write burst at [0-9a-f]* rose ' $(BENCH_WITHDRAW_DIR)/bench.log
	grep '^CHECK FAIL .*: RENC_EN cleared with a write-back held behind a fetch: write burst at [0-9a-f]* rose ' $(BENCH_WITHDRAW_DIR)/bench.log
	grep '^CHECK FAIL .*: MAP_BASE[0-5] moved with an old-code read waiting: old-code read at [0-9a-f]* .* not in strip ' $(BENCH_WITHDRAW_DIR)/bench.log

.PHONY: bench-withdraw-negative
