# release 1.5's levels, each a revision made on a routed level of its own
# parent: make b-eco-layout, eco-b-eco-signoff, spare-eco-b-eco-src, ...
b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_b $*

eco-b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_eco_b $*

spare-eco-b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_spare_eco_b $*

# a revision's sign-off with its own checks, then its hand-off views and
# their checks, as signoff-level does for a head-skew revision
.PHONY: revision-signoff
revision-signoff:
	$(MAKE) eco-signoff
	$(MAKE) eco-views
	$(MAKE) check-views-sdc-bad SDC_BAD_VIEWS=$(ECO_VIEW_DIR) SDC_BAD_DB=$(ECO_DIR)/eco_final.odb
	$(MAKE) check-views-standalone STANDALONE_VIEWS=$(ECO_VIEW_DIR)
