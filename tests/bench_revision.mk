# BENCH REVISION, NEGATIVE
# The bench built for the metal revision (define CMP_FRAME_EVENT, as design_metal.json sets it for
# the bench) must fail on release 1.0's RTL, built from design.json without the define. The run is
# the workload, which both design files run, and the failure must be its revision check: IRQ_EN
# bit 8 does not read back after a write of 1.
include tools/bench.mk

BENCH_REVISION_DIR = $(BUILD_DIR)/tb_work/negative
BENCH_REVISION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_REVISION_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal.json"))["bench"]["files"]))')
BENCH_REVISION_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal.json"))["bench"]["defines"]))')

bench-revision-negative:
	rm -rf $(BENCH_REVISION_DIR)
	$(call expect_bench_failure,$(BENCH_REVISION_RTL),$(BENCH_REVISION_TB),bormio_cmp_tb,$(BENCH_REVISION_DEFINES),+test=workload +period_ns=10,$(BENCH_REVISION_DIR))
	grep '^CHECK FAIL .*IRQ_EN reads 000000ff after a write of 1FF.*not the metal revision$$' $(BENCH_REVISION_DIR)/bench.log

.PHONY: bench-revision-negative
