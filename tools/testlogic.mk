# test logic around the register files of each routed level: one collar
# multiplexer level on their inputs, none on read data before its first flop
TESTLOGIC_STAGE ?= final
TESTLOGIC_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/*_$(flavour)_SS_*))
TESTLOGIC_LEVELS := rob_slice rob_release rob_top
testlogic_parts = $(if $(filter rob_top,$(1)),rob_top rob_slice rob_release,$(1))

# $(call testlogic_check,LEVEL,NETLISTS)
testlogic_check = timeout 900 python3 $(CHECKS_ROOT)/scripts/sram_test_logic.py --top $(1) \
  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(TESTLOGIC_LIBERTY)) $(2)

define testlogic_rules
.PHONY: check-testlogic-$(1)
check-testlogic-$(1): $(foreach part,$(call testlogic_parts,$(1)),$(subst _,-,$(TESTLOGIC_STAGE))-$(part))
	@$(foreach part,$(call testlogic_parts,$(1)),$(call write_netlist,$(part),$(TESTLOGIC_STAGE)) && ) true
	@$$(call testlogic_check,$(1),$(foreach part,$(call testlogic_parts,$(1)),$(CHECKS)/netlists/$(part).$(TESTLOGIC_STAGE).v))
endef
$(foreach level,$(TESTLOGIC_LEVELS),$(eval $(call testlogic_rules,$(level))))

.PHONY: check-testlogic selftest-testlogic
check-testlogic:
	@status=0; for level in $(TESTLOGIC_LEVELS); do \
	  $(MAKE) --no-print-directory check-testlogic-$$level || status=1; \
	done; exit $$status

OWN_CHECKS += check-testlogic
SELFTESTS += selftest-testlogic

# each bad case must fail with its own message, and the good case must pass
selftest-testlogic: SELFTEST := $(CHECKS)/selftest-testlogic
selftest-testlogic:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@sed '/u_rclk_gate/i\ assign ren_copy = sel ? collar_ren_n : ren_n;' $(CASES)/testlogic_good.v > $(SELFTEST)/unparsed.v
	@failures=0; \
	$(call expect_fail,testlogic_second_mux,$(call testlogic_check,rob_case,$(CASES)/testlogic_second_mux.v),'raddr_in\[0\]: 2 test levels at u_raddr_test'); \
	$(call expect_fail,testlogic_gated_read,$(call testlogic_check,rob_case,$(CASES)/testlogic_gated_read.v),'read path cell u_read_gate .* depends on collar_sel'); \
	$(call expect_fail,testlogic_missing_netlist,$(call testlogic_check,rob_case,$(SELFTEST)/missing.v),'FAIL testlogic rob_case: .*missing.v'); \
	$(call expect_fail,testlogic_missing_lef,$(call testlogic_check,rob_case,$(CASES)/testlogic_good.v) --lef $(SELFTEST)/missing.lef,'FAIL testlogic rob_case: .*missing.lef'); \
	$(call expect_fail,testlogic_unparsed,$(call testlogic_check,rob_case,$(SELFTEST)/unparsed.v),'FAIL testlogic rob_case: unparsed text'); \
	if $(call testlogic_check,rob_case,$(CASES)/testlogic_good.v) > $(SELFTEST)/good.log 2>&1; then \
	  echo "passed testlogic_good: $$(head -1 $(SELFTEST)/good.log | cut -c1-100)"; \
	else \
	  echo "FAIL selftest testlogic_good: the good case failed, see $(SELFTEST)/good.log"; failures=$$((failures + 1)); \
	fi; \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-testlogic: $$failures cases went wrong"; exit 1; fi; \
	echo "PASS selftest-testlogic: every bad case failed and the good case passed"
