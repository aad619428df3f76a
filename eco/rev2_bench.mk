# REVISION 2 BENCH ON REVISION 1
# Revision 2's testbench and model run against the RTL of revision 1, where
# every check of what revision 2 changed must fail. The target passes only
# when each run ends non-zero, after its summary line, and its log holds
# every expected line. The runs allow more errors than the bench's default
# of one, because the first failure would otherwise end the run before the
# later checks.

.PHONY: rev2_bench_broken

REV2_BENCH := $(BUILD)/rev2_bench
REV2_BROKEN_RTL ?= rtl
REV2_BROKEN_ERRORS := 20

# Each expected line is the text after "BENCH FAIL cycle N: ".
REV2_BROKEN_LINES_ring := \
  'ID of revision 2: register 0x00 reads 53564201, expected 53564202' \
  'flagged count after 65,536 flagged views: GATHER_STATUS[31:16] reads 0000, expected ffff' \
  'flagged count held over 300 more flagged views: GATHER_STATUS[31:16] reads 012c, expected ffff'

# rev2_broken_run: test
define rev2_broken_run
	@echo 'revision 2 bench, $(1) run, on $(REV2_BROKEN_RTL)/'
	@log=$(REV2_BENCH)/$(1).log; \
	  if $(call run_bench_copy,$(REV2_BROKEN_RTL),$(REV2)/tb,$(1),$$log,+max_errors=$(REV2_BROKEN_ERRORS)); then \
	    echo 'FAIL the $(1) run ended with status 0'; exit 1; fi; \
	  grep -q '^run $(1): ' $$log || { echo 'FAIL the $(1) run ended before its summary'; tail -5 $$log; exit 1; }; \
	  status=0; for line in $(REV2_BROKEN_LINES_$(1)); do \
	    found=$$(grep '^BENCH FAIL cycle [0-9]*: ' $$log | grep -F -m1 -- "$$line"); \
	    if [ -n "$$found" ]; then echo "PASS $$found"; else echo "FAIL no line \"$$line\" in $$log"; status=1; fi; \
	  done; exit $$status
endef

rev2_bench_broken: $(REV2_TB_FILES)
	@mkdir -p $(REV2_BENCH)
	$(call rev2_broken_run,ring)
	@echo 'PASS the revision 2 checks fail on $(REV2_BROKEN_RTL)/'
