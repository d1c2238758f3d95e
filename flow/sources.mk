# The RTL, bench and model of each grade, as copies of the tree with the patches applied. The 1.1
# change (eco/) goes into both grades, and the 2.2 change (eco3/) into the 1.25 GHz grade as well.
# uses the variables of the root Makefile, so it is included after them

ECO := build/eco1
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests
ECO_RTL_SOURCES := $(addprefix $(ECO_SOURCES)/,$(RTL_SOURCES))

ECO3 := build/eco3
ECO3_SOURCES := $(ECO3)/src
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))
ECO3_RTL_SOURCES := $(addprefix $(ECO3_SOURCES)/,$(RTL_SOURCES))

.PHONY: eco-sources eco3-sources

# each copy is made again whenever a patch or a copied file changes
eco-sources:
	$(call when_changed,$(ECO_SOURCES),$(ECO_PATCHES) \
	  $$(find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort),\
	  rm -rf $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) \
	  && cp -r $(ECO_COPIED) $(ECO_SOURCES)/ \
	  && find $(ECO_SOURCES) -name __pycache__ -prune -exec rm -rf {} + \
	  && for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done)

eco3-sources: eco-sources
	$(call when_changed,$(ECO3_SOURCES),$(ECO3_PATCHES) $(ECO_SOURCES)/inputs.sha256,\
	  rm -rf $(addprefix $(ECO3_SOURCES)/,$(ECO_COPIED)) \
	  && cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) $(ECO3_SOURCES)/ \
	  && for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SOURCES) < $$patch || exit 1; done)
