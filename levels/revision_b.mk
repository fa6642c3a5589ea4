# release 1.5's levels: make b-revision-signoff, eco-b-eco-src, ...
b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_b $*

eco-b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_eco_b $*

spare-eco-b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_spare_eco_b $*

# The run-restart fix is in every level's RTL, so each of these levels is
# signed off on its parent's layout, views and own checks, with its own
# limits and the testbench that holds the restart cases.
.PHONY: revision-signoff
revision-signoff:
	$(MAKE) --no-print-directory LEVEL=$(REVISION_PARENT_LEVEL) $(REVISION_PARENT)
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/$(ECO_LEVEL).toml -j 12 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_LEVEL)
