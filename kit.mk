# updated kit, derived from the installed one
KIT_UPDATE = build/kit_update
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_INPUTS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_PLATFORM)/setRC.tcl \
  $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_RULES) \
  $(foreach corner,$(KIT_CORNERS),$(KIT_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib \
  $(KIT_LIBS)/sg13g2_stdcell_$(corner).lib)
DERIVE_KIT = python3 scripts/derive_kit.py --platform $(KIT_PLATFORM) --kit-libs $(KIT_LIBS) \
  --signoff-rules $(KIT_RULES)

.PHONY: kit-update kit-update-bad

kit-update: $(KIT_UPDATE)/changes.txt

# The key holds a hash of the script, the installed files and the command, as the layout stages
# do, so the kit is derived again only when one of them changes.
$(KIT_UPDATE)/kit.key: scripts/derive_kit.py $(KIT_INPUTS) FORCE
	@mkdir -p $(KIT_UPDATE)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(DERIVE_KIT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_UPDATE)/changes.txt: $(KIT_UPDATE)/kit.key
	$(DERIVE_KIT) --out $(KIT_UPDATE)

# The derivation must refuse each bad input with exit code 1 and its own message, and write nothing.
KIT_BAD = build/kit_work/bad

define kit_bad_case
	@rm -rf $(KIT_BAD) && mkdir -p $(KIT_BAD)
	@$(DERIVE_KIT) $(1) --out $(KIT_BAD)/kit > $(KIT_BAD)/derive.log 2>&1; status=$$?; cat $(KIT_BAD)/derive.log; \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(KIT_BAD)/derive.log && [ ! -e $(KIT_BAD)/kit ]; \
	then echo "refused, as expected"; else echo "$(1) was not refused for '$(2)'"; exit 1; fi
endef

kit-update-bad:
	$(call kit_bad_case,--tech-lef tests/cases/kit_metal3_no_capacitance.lef,Metal3 has no CAPACITANCE CPERSQDIST)
	$(call kit_bad_case,--signoff-rules tests/cases/kit_rules_short_row.rules,row 2 is not four numbers)
