# The tests of release 1.3's repairs on release 1.2's sources, which have both faults: the TAP update bench, the
# stop bench with interleaved lanes, and the top testbench's cache cases with the case of a stop begun inside a
# record. Each must fail there with its own failure line.
#   make mend-tests-1.2
.PHONY: mend-tests-1.2
mend-tests-1.2:
	$(MAKE) unit-tap-update TAP_UPDATE_RTL=1.2
	$(MAKE) unit-stop-interleave STOP_RTL=1.2
	$(MAKE) $(BUILD)/eco_checks/bench/grade/tlsrx_tb ECO_BENCH_RTL=grade
	@status=0; $(BUILD)/eco_checks/bench/grade/tlsrx_tb +test=cache_cases +seed=1 +period_ns=1.0 \
	    > $(BUILD)/eco_checks/bench/grade/cache_cases_stop.log 2>&1 < /dev/null || status=$$?; \
	grep '^BENCH' $(BUILD)/eco_checks/bench/grade/cache_cases_stop.log || true; \
	if grep -q '^BENCH FAIL case stop_in_record: records still open' $(BUILD)/eco_checks/bench/grade/cache_cases_stop.log; then \
	    echo "mend-tests-1.2: the stop case fails on release 1.2's RTL, as it must"; \
	else echo "mend-tests-1.2: the stop case did not fail on release 1.2's RTL"; exit 1; fi
