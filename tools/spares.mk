# spare cell groups of every level: the spare stage's own DEF, then the
# placed and final DEF of the level against it
SPARES_LEVELS := rob_slice rob_release rob_top
SPARES_LEF := $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# $(call spares_check,LEVEL,REFERENCE,LAYOUTS)
spares_check = python3 $(CHECKS_ROOT)/scripts/check_spares.py --lef $(SPARES_LEF) --level $(1) \
  --reference $(2) $(addprefix --layout ,$(3))
# a level that a metal-only ECO edited (tools/metal.mk) lists the spares
# that it used beside its layouts; they are judged by place and size alone
spares_level = $(call spares_check,$(1),$(BUILD_DIR)/$(1)/spares.def,$(foreach stage,$(2),$(BUILD_DIR)/$(1)/$(stage).def)) \
  $$([ -f $(BUILD_DIR)/$(1)/metal_nets.txt ] && echo --used $(BUILD_DIR)/$(1)/metal_nets.txt)

.PHONY: check-spares check-spares-placed selftest-spares

# it reads whatever layouts are in build, so it builds none
check-spares:
	@status=0; for level in $(SPARES_LEVELS); do \
	  $(call spares_level,$$level,place final) || status=1; \
	done; exit $$status

check-spares-placed: place-rob_slice
	@$(call spares_level,rob_slice,place)

SELFTESTS += selftest-spares

# each bad layout against the sound reference, then the reference and its
# routed copy, which must pass
selftest-spares: SELFTEST := $(CHECKS)/selftest-spares
selftest-spares:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@head -40 $(CASES)/spares_routed.def > $(SELFTEST)/truncated.def
	@sed '/^    - n2 /i\    n3 ( u_inv Y ) ;' $(CASES)/spares_routed.def > $(SELFTEST)/garbled.def
	@failures=0; \
	$(call expect_fail,spares_no_group,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_none.def),'spares_none.def: no spare group'); \
	$(call expect_fail,spares_missing_role,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_missing_role.def),'spare_g002 is incomplete. with no xor2'); \
	$(call expect_fail,spares_output_connected,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_output_connected.def),'output Y of spare_g001_nand2 is on net n2'); \
	$(call expect_fail,spares_functional_input,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_functional_input.def),'input A of spare_g002_inv is on net n1'); \
	$(call expect_fail,spares_clock_tree,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_clock_tree.def),'input CLK of spare_g002_dff is on clock net clk'); \
	$(call expect_fail,spares_scan_flop,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_scan_flop.def),'spare_g001_dff pin SI'); \
	$(call expect_fail,spares_shared_tie,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_shared_tie.def),'net spare_g003_lo also joins u_buf A'); \
	$(call expect_fail,spares_slvt,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_slvt.def),'spare_g003_inv is INVx1_ASAP7_75t_SL. an SLVT cell'); \
	$(call expect_fail,spares_apart,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_apart.def),'spare_g001_or2 at x = 6.426 um does not abut'); \
	$(call expect_fail,spares_placed,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_placed.def),'spare_g002_and2 is PLACED. not FIXED'); \
	$(call expect_fail,spares_stray,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_stray.def),'stray spare cell spare_extra_inv'); \
	$(call expect_fail,spares_moved,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_moved.def),'spare_g003_dff moved from (62.64. 0.27)'); \
	$(call expect_fail,spares_resized,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_resized.def),'spare_g001_buf resized from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R'); \
	$(call expect_fail,spares_beyond_reach,$(call spares_check,rob_case,$(CASES)/spares_beyond_reach.def,),'beyond the first reach of 30 um. the worst at site centre (129.573. 0.945)'); \
	$(call expect_fail,spares_truncated,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(SELFTEST)/truncated.def),'truncated.def: no END COMPONENTS'); \
	$(call expect_fail,spares_garbled,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(SELFTEST)/garbled.def),'unparsed net line'); \
	$(call expect_fail,spares_missing_reference,$(call spares_check,rob_case,$(SELFTEST)/missing.def,$(CASES)/spares_routed.def),'cannot read $(SELFTEST)/missing.def'); \
	if $(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_routed.def) > $(SELFTEST)/good.log 2>&1; then \
	  echo "passed spares_good: $$(grep -m1 '^PASS' $(SELFTEST)/good.log | cut -c1-100)"; \
	else \
	  echo "FAIL selftest spares_good: the good case failed, see $(SELFTEST)/good.log"; failures=$$((failures + 1)); \
	fi; \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-spares: $$failures cases went wrong"; exit 1; fi; \
	echo "PASS selftest-spares: every bad case failed and the good case passed"
