# Hub latency over the sustained workload, and the same run on a copy of the
# RTL with four more stages on the result path, which must fail

LATENCY_WORK = build/latency
LATENCY_THREADS = 2
LATENCY_FILES = tb/ofw_latency_monitor.sv tb/ofw_latency_bind.sv

.PHONY: latency latency-bad

define latency_run
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(LATENCY_THREADS) \
		--Mdir $(1)/obj --top-module ofw_tb -o bench \
		tb/models/ICGx1_ASAP7_75t_R.v model/fakeram_256x128.v \
		$(2) $(BENCH_FILES) $(LATENCY_FILES) > $(1)/build.log 2>&1 || { tail -5 $(1)/build.log; exit 1; }
	$(1)/obj/bench +test=workload +seed=1 +period_ns=1 > $(1)/workload.log 2>&1 || true
	grep "^BENCH\|^hub_latency\|^FIGURE hub_latency\|^LATENCY" $(1)/workload.log || true
endef

latency:
	mkdir -p $(LATENCY_WORK)/good
	$(call latency_run,$(LATENCY_WORK)/good,$(TOP_RTL))
	grep -q "^BENCH PASS" $(LATENCY_WORK)/good/workload.log || { echo "latency: the workload run failed"; exit 1; }
	grep -q "^LATENCY PASS" $(LATENCY_WORK)/good/workload.log

latency-bad:
	rm -rf $(LATENCY_WORK)/bad
	mkdir -p $(LATENCY_WORK)/bad/rtl
	cp rtl/*.sv $(LATENCY_WORK)/bad/rtl/
	sed -i -f tests/cases/latency_result_delay.sed $(LATENCY_WORK)/bad/rtl/ofw_reduce.sv
	grep -q "result_valid <= delayed_valid\[3\];" $(LATENCY_WORK)/bad/rtl/ofw_reduce.sv || \
		{ echo "latency-bad: no bad input made"; exit 1; }
	$(call latency_run,$(LATENCY_WORK)/bad,$(patsubst rtl/%,$(LATENCY_WORK)/bad/rtl/%,$(TOP_RTL)))
	grep -q "^LATENCY FAIL" $(LATENCY_WORK)/bad/workload.log || \
		{ echo "latency-bad: the check passed a bad input or gave no verdict"; exit 1; }
	echo "latency-bad: failed as expected"
