# REVISION 2: PATCHED COPY
# Revision 2 is a metal-only change on the routed database of release 1.2. Its RTL and test
# changes are patches in eco/, applied to a copy of the frozen tree in $(ECO_SRC), never to the
# tree itself, so that the targets above still build release 1.2.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_COPIED = rtl models tb model tests scripts constraints doc design.json
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch eco/checks.patch)
ECO_SOURCES = $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

.PHONY: eco-src
$(ECO_DIR)/src.sum: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py mk/eco.mk FORCE
	$(checksums)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO_SRC)/design.json
