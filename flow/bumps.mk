# uses the variables of the root Makefile, so it is included after them

# the bump map that the chip must give the top, from which the sign-off configuration of each
# top takes its supply sources; the committed list must be the one that the map gives, and every
# bump must land on an M9 strap of its own net in the final top of the judged release. The bad
# case is the final DEF with the two supply nets' names swapped, so that every bump lies on a
# strap of the other net.
BUMP_MAP := --outline 167.706 335.412 --pitch 40 40 --vdd 23.5 4.0 --vss 3.5 4.0 --layer M9
BUMP_SOURCES := signoff/fagaras_stu_bumps.toml

.PHONY: bump-sources check-bump-sources check-bump-map

bump-sources:
	python3 scripts/bump_map.py $(BUMP_MAP) --write $(BUMP_SOURCES)

check-bump-sources:
	@mkdir -p $(CHECKS)
	python3 scripts/bump_map.py $(BUMP_MAP) --write $(CHECKS)/bumps.toml
	cmp $(BUMP_SOURCES) $(CHECKS)/bumps.toml || { echo "$(BUMP_SOURCES) is not the list that the bump map gives"; false; }

check-bump-map: $(CHECKED_LAYOUTS) check-bump-sources
	sed -e 's/^    - VDD /    - SWAPPED /' -e 's/^    - VSS /    - VDD /' -e 's/^    - SWAPPED /    - VSS /' \
	  $(CHECKED_TOP)/final/fagaras_stu.def > $(CHECKS)/bump_bad.def
	python3 scripts/bump_map.py $(BUMP_MAP) --def $(CHECKS)/bump_bad.def --expect-failure
	python3 scripts/bump_map.py $(BUMP_MAP) --def $(CHECKED_TOP)/final/fagaras_stu.def | tee $(CHECKS)/bump_map.txt; \
	  exit $${PIPESTATUS[0]}
