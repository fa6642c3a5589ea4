PATCH_CHECK_DIR := $(BUILD)/patches

.PHONY: check-patches check-patches-bad

# $(call apply_patches,FOLDER,COPIED,PATCHES): a fresh copy of the sources
# with the patches applied in turn, none of them with fuzz
define apply_patches
rm -rf $(1) && mkdir -p $(1)/src && cp -r $(2) $(1)/src/ && \
for patch in $(3); do \
    patch --fuzz=0 -p1 -d $(1)/src < $$patch >> $(1)/patch.log 2>&1 || { cat $(1)/patch.log; exit 1; }; \
done && \
! grep -i fuzz $(1)/patch.log
endef

# every revision's patches on the sources that its level copies
check-patches:
	$(call apply_patches,$(PATCH_CHECK_DIR)/eco,rtl tb model doc constraints,eco/head_skew.patch)
	$(call apply_patches,$(PATCH_CHECK_DIR)/fast_eco,rtl fast tb model doc constraints,eco/head_skew.patch)
	$(call apply_patches,$(PATCH_CHECK_DIR)/hc_eco,rtl hc tb model doc constraints,eco/hc_head_skew.patch)
	$(call apply_patches,$(PATCH_CHECK_DIR)/b,rtl tb model doc constraints,tests/restart_cases.patch)
	$(call apply_patches,$(PATCH_CHECK_DIR)/eco_b,rtl tb model doc constraints,eco/head_skew.patch tests/restart_cases.patch)
	@echo "check-patches: 5 sets of sources patched with no fuzz"

# the restart cases' patch with one context line changed applies only with
# fuzz, so the check must refuse it
check-patches-bad:
	rm -rf $(PATCH_CHECK_DIR)/negative
	mkdir -p $(PATCH_CHECK_DIR)/negative
	sed -e '0,/^   real period_ns;$$/s//    real period_ns;/' tests/restart_cases.patch \
	    > $(PATCH_CHECK_DIR)/negative/shifted_context.patch
	! cmp -s tests/restart_cases.patch $(PATCH_CHECK_DIR)/negative/shifted_context.patch
	rm -rf $(PATCH_CHECK_DIR)/negative/loose && mkdir -p $(PATCH_CHECK_DIR)/negative/loose && \
	    cp -r tb $(PATCH_CHECK_DIR)/negative/loose/ && \
	    patch -p1 -d $(PATCH_CHECK_DIR)/negative/loose < $(PATCH_CHECK_DIR)/negative/shifted_context.patch \
	    | grep -q "with fuzz"
	! ( $(call apply_patches,$(PATCH_CHECK_DIR)/negative/strict,rtl tb model doc constraints,$(PATCH_CHECK_DIR)/negative/shifted_context.patch) ) \
	    > $(PATCH_CHECK_DIR)/negative/strict.log 2>&1
	grep -q "FAILED" $(PATCH_CHECK_DIR)/negative/strict/patch.log
	@echo "check-patches refuses a patch that applies only with fuzz"
