# POWER BREAKDOWN
# The power of each level's last whole sign-off run by class, unit and
# threshold voltage, with the flops' clock activity. The top counts each
# slice at the power of the slice's own run.

.PHONY: power_breakdown power_breakdown_broken

POWER_SCRIPT := scripts/power_breakdown.py
POWER_CASES := tests/cases/power_breakdown
SIGNOFF_RUNS := $(BUILD)/signoff

SLICE_RUN := svb_slice$(GRADE_SUFFIX)
TOP_RUN := svb_top$(GRADE_SUFFIX)

power_breakdown: $(SIGNOFF_RUNS)/$(SLICE_RUN)_power_breakdown.txt $(SIGNOFF_RUNS)/$(TOP_RUN)_power_breakdown.txt

power_inputs = $(SIGNOFF_RUNS)/$(1)/power/instances.tsv $(SIGNOFF_RUNS)/$(1)/report.json \
  $(SIGNOFF_RUNS)/$(1)/activity/activity.tcl signoff/$(1).limits.toml $(POWER_SCRIPT)
power_options = --instances $(SIGNOFF_RUNS)/$(1)/power/instances.tsv --report $(SIGNOFF_RUNS)/$(1)/report.json \
  --activity $(SIGNOFF_RUNS)/$(1)/activity/activity.tcl --limits signoff/$(1).limits.toml

$(SIGNOFF_RUNS)/$(SLICE_RUN)_power_breakdown.txt: $(call power_inputs,$(SLICE_RUN))
	python3 $(POWER_SCRIPT) $(call power_options,$(SLICE_RUN)) > $@.new
	@mv $@.new $@
	@cat $@

$(SIGNOFF_RUNS)/$(TOP_RUN)_power_breakdown.txt: $(call power_inputs,$(TOP_RUN)) $(SIGNOFF_RUNS)/$(SLICE_RUN)/report.json
	python3 $(POWER_SCRIPT) $(call power_options,$(TOP_RUN)) --slice-report $(SIGNOFF_RUNS)/$(SLICE_RUN)/report.json > $@.new
	@mv $@.new $@
	@cat $@

# BROKEN INPUTS
# The ten-line case must pass, and every broken copy of it must fail with
# the message of its fault, so that a failure for another reason never
# counts.
# power_fail: instances, report, limits, the words that the failure must give
define power_fail
	@message=$$(python3 $(POWER_SCRIPT) --instances $(POWER_CASES)/$(1) --report $(POWER_CASES)/$(2) \
	  --limits $(POWER_CASES)/$(3) 2>&1 > /dev/null) \
	  && { echo 'FAIL: the breakdown passed on $(1), $(2), $(3)'; exit 1; }; \
	  echo "  $$message"; \
	  case "$$message" in *'$(4)'*) ;; *) echo 'FAIL: the failure does not say "$(4)"'; exit 1;; esac
endef

power_breakdown_broken: $(POWER_SCRIPT)
	@python3 $(POWER_SCRIPT) --instances $(POWER_CASES)/instances.tsv --report $(POWER_CASES)/report.json \
	  --limits $(POWER_CASES)/limits.toml > /dev/null || { echo 'FAIL: the breakdown failed on the good case'; exit 1; }
	@echo 'breakdown of the ten-line case: pass'
	$(call power_fail,short_line.tsv,report.json,limits.toml,short_line.tsv:4: 4 fields)
	$(call power_fail,bad_number.tsv,report.json,limits.toml,bad_number.tsv:6: leakage_w)
	$(call power_fail,bad_header.tsv,report.json,limits.toml,bad_header.tsv:1: header)
	$(call power_fail,missing.tsv,report.json,limits.toml,cannot read the instance table)
	$(call power_fail,instances.tsv,report.json,no_figure.toml,has no power figure)
	$(call power_fail,instances.tsv,wrong_sum.json,limits.toml,sum to 3.069 mW)
	@echo 'PASS: the breakdown fails on every broken input'

# REPAIR BUFFERS
# The top's timing-repair buffers by repair, drive size and the regions
# that their chains join, with their slack at the slow corner and their
# power on the power-virus run.
$(TOP)/repair_buffers.rpt: private THREADS := 2
$(TOP)/repair_buffers.rpt: $(TOP)/9_final.odb $(TOP)/9_final.spef $(SIGNOFF_RUNS)/$(TOP_RUN)/power/instances.tsv \
  scripts/repair_buffers.tcl
	@$(svb_top_env) STAGE=9_final INSTANCES='$(abspath $(SIGNOFF_RUNS)/$(TOP_RUN)/power/instances.tsv)' \
	  REPORT='$(abspath $@)' $(call run_pnr,$(TOP)/repair_buffers,scripts/repair_buffers.tcl)
	@cat $@
