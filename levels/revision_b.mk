# release 1.5's levels, each a revision made on a routed level of its own
# parent: make b-eco-layout, eco-b-eco-signoff, spare-eco-b-eco-src, ...
b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_b $*

eco-b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_eco_b $*

spare-eco-b-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_spare_eco_b $*
