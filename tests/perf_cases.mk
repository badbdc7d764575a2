# ----------------------------------------------------------------------------
# perf_cases.mk : throughput and latency cases of uneven blocks
# ----------------------------------------------------------------------------

.PHONY: perf-cases perf-cases-current

PERF_DIR       ?= $(BUILD)/tests_perf
PERF_RTL_FILES ?= $(RTL_FILES)
PERF_GENERATOR := model/gen_pace_cases.py
PERF_BENCH     := tb/ibc_rate_tb.sv $(wildcard sim/*.v)

# Cases held to throughput_pct, and those held to the latency bound alone
PERF_THROUGHPUT := alternate_64_1_1_1 alternate_256_1x6 alternate_32_4_4 alternate_64_1_1 alternate_mixed \
                   alternate_256_1x8 alternate_256_1x14 alternate_256_1x15 alternate_128_1x14 \
                   alternate_mixed_long
PERF_LATENCY    := long_epoch costly_epoch
PERF_CASES      := $(PERF_THROUGHPUT) $(PERF_LATENCY)
PERF_FILES      := $(foreach case,$(PERF_CASES),$(foreach suffix,len ing fb exp,tests/cases/$(case).$(suffix).hex)) \
                   tests/cases/long_epoch.code.hex

# The feedback unit of the RTL needs pace rules 1 and 3 of interface 4.3
# alone, so the sender keeps no release spacing. With it, releases of the
# mixed case fall behind their headers, which the workload conditions of
# interface 9 rule out.
perf_run = $(call SIMULATOR,ibc_rate_tb,$(SIMULATOR_TIMESCALE) $(PERF_BENCH) $(PERF_RTL_FILES) \
    +test=$(1) +measure +release_spacing=off)

# Each case must end in BENCH PASS with a latency margin of at least 0, and
# the throughput cases with throughput_pct of at least 100. A run that ends
# without its figures fails. Every case runs, so that one line each shows
# its figures.
perf-cases: $(PERF_RTL_FILES) $(PERF_BENCH) $(PERF_FILES)
	@mkdir -p $(PERF_DIR)
	@status=0; start=$$(date +%s); \
	for case in $(PERF_CASES); do \
	    log=$(PERF_DIR)/$$case.log; \
	    $(call perf_run,$$case) > $$log 2>&1; \
	    throughput=$$(grep -h '^FIGURE throughput_pct ' $$log | awk '{print $$3}'); \
	    margin=$$(grep -h '^FIGURE latency_margin_cycles ' $$log | awk '{print $$3}'); \
	    cycles=$$(grep -h '^FIGURE cycles ' $$log | awk '{print $$3}'); \
	    result=""; \
	    grep -q '^BENCH PASS' $$log || result="$$result bench"; \
	    if [ -z "$$throughput" ] || [ -z "$$margin" ] || [ -z "$$cycles" ]; then \
	        result="$$result no-figures"; \
	    else \
	        [ "$$margin" -ge 0 ] || result="$$result latency"; \
	        case " $(PERF_THROUGHPUT) " in \
	            *" $$case "*) awk -v value=$$throughput 'BEGIN {exit !(value >= 100)}' || result="$$result throughput";; \
	        esac; \
	    fi; \
	    if [ -n "$$result" ]; then result="fail:$$result"; status=1; else result=pass; fi; \
	    printf 'perf-cases: %-20s throughput_pct %7s  latency_margin_cycles %4s  cycles %6s  %s\n' \
	        $$case "$${throughput:-none}" "$${margin:-none}" "$${cycles:-none}" "$$result"; \
	done; \
	echo "perf-cases: $$(( $$(date +%s) - start )) s, logs in $(PERF_DIR)"; \
	exit $$status

# The generator writes the cases again into the build folder, and each file
# must equal the one in tests/cases, new or tracked, with none missing on
# either side.
perf-cases-current: $(PERF_GENERATOR) model/ibc_model.py
	@rm -rf $(PERF_DIR)/cases && mkdir -p $(PERF_DIR)/cases
	@python3 $(PERF_GENERATOR) --out $(PERF_DIR)/cases
	@status=0; \
	for case in $(PERF_CASES); do \
	    files=$$( (cd $(PERF_DIR)/cases && ls $$case.*.hex; cd $(CURDIR)/tests/cases && ls $$case.*.hex) 2>/dev/null | sort -u); \
	    [ -n "$$files" ] || { echo "perf-cases-current: no files of $$case"; status=1; }; \
	    for file in $$files; do \
	        git diff --no-index --exit-code --stat tests/cases/$$file $(PERF_DIR)/cases/$$file || status=1; \
	    done; \
	done; \
	[ $$status -eq 0 ] && echo "perf-cases-current: tests/cases holds what $(PERF_GENERATOR) writes"; \
	exit $$status
