# REVISION 2: HAND-OFF VIEWS
# The view scripts read their layout from build/pnr and the netlist proof reads its RTL from
# rtl/, so the rules of mk/views.mk run for revision 2 in a tree of links whose build/pnr is
# its layout and whose copied folders are the patched copy's. The layout is brought up to date
# here by its own rules and given to the tree by its full path, for which the tree has no
# rule, so make never rebuilds it there from the tree's build/pnr.
eco_views_default_goal := $(.DEFAULT_GOAL)
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_VIEWS_TREE = $(ECO_DIR)/views_tree
ECO_VIEWS_LAYOUT = $(addprefix $(ECO_PNR_DIR)/,final.def final.odb final.gds)
ECO_VIEWS_OWN = Makefile mk tools flow eco signoff runs

# Sign-off figures of revision 2, which the parasitics are held to
ECO_VIEWS_SIGNOFF_TABLE = runs/eco-signoff-modes.csv
ECO_VIEWS_SIGNOFF_RECORD = runs/signoff.csv
ECO_SIGNOFF_REPORT = $(abspath build/signoff/cdu_eco/report.json)

ECO_VIEWS_MAKE = $(MAKE) --no-print-directory -C $(ECO_VIEWS_TREE) \
    VIEWS_PNR_DIR=$(abspath $(ECO_PNR_DIR)) VIEWS_SYNTH_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) \
    VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_EQUIV_DIR=$(ECO_DIR)/views_equiv \
    GLOBAL_EQUIV_HINTS="$(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_NETLIST)" \
    VIEWS_SIGNOFF_TABLE=$(ECO_VIEWS_SIGNOFF_TABLE) VIEWS_SIGNOFF_RECORD=$(ECO_VIEWS_SIGNOFF_RECORD) \
    VIEWS_SIGNOFF_NAME=cdu_eco GLOBAL_NETLIST_EDIT="python3 $(CURDIR)/eco/rename_instances.py $(ECO_VIEWS_RENAMES)"

# The proof's copy of the hand-off netlist names the hold flop as the register that it holds
# in the patched synthesis. The proof pairs registers by name, or by behaviour where names
# differ, and it did not pair the spare flop by behaviour. A name changes no function.
ECO_VIEWS_RENAMES = $(abspath $(ECO_DIR))/views_renames.txt

.PHONY: eco-views eco-views-check eco-views-renames eco-views-check-netlist-bad eco-views-tree eco-signoff-modes eco-pins eco-gds-compare eco-gds-compare-bad

# TREE OF LINKS
# Remade on every call, so that it follows the patched copy.
eco-views-tree: $(ECO_SRC)/design.json
	@rm -rf $(ECO_VIEWS_TREE)
	@mkdir -p $(ECO_VIEWS_TREE)/build
	@for entry in $(ECO_VIEWS_OWN); do ln -s $(CURDIR)/$$entry $(ECO_VIEWS_TREE)/$$entry; done
	@for entry in $(ECO_COPIED); do ln -s $(abspath $(ECO_SRC))/$$entry $(ECO_VIEWS_TREE)/$$entry; done
	@ln -s $(abspath $(ECO_PNR_DIR)) $(ECO_VIEWS_TREE)/build/pnr
	@ln -s $(abspath $(ECO_DIR)) $(ECO_VIEWS_TREE)/build/eco

# VIEWS AND READ-BACK
# The netlist is proved against the patched RTL, guided by the patched synthesis.
eco-views: $(ECO_VIEWS_LAYOUT) eco-views-tree
	$(ECO_VIEWS_MAKE) views

eco-views-check: $(ECO_VIEWS_LAYOUT) $(ECO_DIR)/synth.sum eco-views-tree eco-views-renames
	$(ECO_VIEWS_MAKE) views-check

eco-views-renames: $(ECO_VIEWS_LAYOUT) $(ECO_DIR)/synth.sum
	@flop=$$(sed -n 's/^hold flop \(spare_[^,]*\),.*/\1/p' $(ECO_PNR_DIR)/eco.rpt); \
	cell=$$(awk -F'\t' '$$1 == "u_regs.emission_hold" {print $$3}' $(ECO_SYNTH_DIR)/registers.tsv); \
	test -n "$$flop" && test -n "$$cell" || { echo "no hold flop in $(ECO_PNR_DIR)/eco.rpt or no" \
	  "u_regs.emission_hold in $(ECO_SYNTH_DIR)/registers.tsv"; exit 1; }; \
	printf '%s %s\n' "$$flop" "$$cell" > $(ECO_VIEWS_RENAMES); \
	echo "proof's copy: $$flop named $$cell"

# The same proof, with the same renaming, must find the difference in a hand-off netlist whose
# irq port buffer is an inverter.
ECO_VIEWS_BAD_NETLIST = $(ECO_VIEWS_DIR)/bad/cdu.v
eco-views-check-netlist-bad: $(ECO_VIEWS_LAYOUT) eco-views-tree eco-views-renames
	@mkdir -p $(dir $(ECO_VIEWS_BAD_NETLIST))
	@sed -f tests/cases/views_netlist_irq.sed $(ECO_VIEWS_DIR)/cdu.v > $(ECO_VIEWS_BAD_NETLIST) \
	  && ! cmp -s $(ECO_VIEWS_DIR)/cdu.v $(ECO_VIEWS_BAD_NETLIST) || { echo "the damage changed nothing"; exit 1; }
	$(ECO_VIEWS_MAKE) global-equiv-differs GLOBAL_NETLIST_SOURCE=$(ECO_VIEWS_BAD_NETLIST) \
	  GLOBAL_EQUIV_DIR=$(ECO_DIR)/views_equiv_bad

eco-signoff-modes: eco-views-tree
	$(ECO_VIEWS_MAKE) signoff-modes SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)

# PIN LIST
# Revision 2 keeps the pins of release 1.2, so its pin table must equal that of doc/pins.rst.
eco-pins: $(ECO_PNR_DIR)/final.def scripts/pin_list.py
	@mkdir -p $(ECO_VIEWS_DIR)
	python3 scripts/pin_list.py $< $(ECO_VIEWS_DIR)/pins.rst
	@sed -n '/^=* =/,$$p' doc/pins.rst > $(ECO_VIEWS_DIR)/pins_release.txt
	@sed -n '/^=* =/,$$p' $(ECO_VIEWS_DIR)/pins.rst > $(ECO_VIEWS_DIR)/pins_revision.txt
	@test -s $(ECO_VIEWS_DIR)/pins_release.txt || { echo "no pin table in doc/pins.rst"; exit 1; }
	@diff $(ECO_VIEWS_DIR)/pins_release.txt $(ECO_VIEWS_DIR)/pins_revision.txt \
	  || { echo "the pin table of revision 2 differs from doc/pins.rst"; exit 1; }
	@echo "pin table of revision 2 equal to doc/pins.rst"

# LAYER COMPARISON
# Revision 2 may change M1 to M7 and the vias between them. Every other layer of its GDS must
# equal that of release 1.2.
ECO_GDS_COMPARE = $(VIEWS_PYTHON) eco/gds_compare.py --platform $(PLATFORM_DIR)

eco-gds-compare: $(PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.gds eco/gds_compare.py
	@mkdir -p $(ECO_VIEWS_DIR)
	@$(ECO_GDS_COMPARE) $(PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.gds > $(ECO_VIEWS_DIR)/layers.txt 2>&1; status=$$?; \
	  grep -E ' yes |^GDS COMPARE' $(ECO_VIEWS_DIR)/layers.txt; exit $$status

# A copy of release 1.2 with one spare flop moved by one site must be refused for its base
# layers, as must a truncated copy, which can't be read. A copy with one wire added on M3 must
# pass with M3 listed.
ECO_GDS_BAD_DIR = $(ECO_VIEWS_DIR)/bad
eco-gds-compare-bad: $(PNR_DIR)/final.gds eco/gds_compare.py tests/cases/eco_gds_moved.py
	@rm -rf $(ECO_GDS_BAD_DIR) && mkdir -p $(ECO_GDS_BAD_DIR)
	@$(VIEWS_PYTHON) tests/cases/eco_gds_moved.py $< $(ECO_GDS_BAD_DIR)
	@! $(ECO_GDS_COMPARE) $< $(ECO_GDS_BAD_DIR)/moved.gds > $(ECO_GDS_BAD_DIR)/moved.txt 2>&1 \
	  || { echo "the moved flop passed the comparison"; exit 1; }
	@grep '^GDS COMPARE FAIL: .*layers outside M1 to M7 differ: .*7/0' $(ECO_GDS_BAD_DIR)/moved.txt
	@! $(ECO_GDS_COMPARE) $< $(ECO_GDS_BAD_DIR)/truncated.gds > $(ECO_GDS_BAD_DIR)/truncated.txt 2>&1 \
	  || { echo "the truncated copy passed the comparison"; exit 1; }
	@grep "^GDS COMPARE FAIL: can't read" $(ECO_GDS_BAD_DIR)/truncated.txt
	@$(ECO_GDS_COMPARE) $< $(ECO_GDS_BAD_DIR)/wire.gds > $(ECO_GDS_BAD_DIR)/wire.txt 2>&1 \
	  || { tail -3 $(ECO_GDS_BAD_DIR)/wire.txt; exit 1; }
	@grep '^GDS COMPARE PASS: .*(30/0)$$' $(ECO_GDS_BAD_DIR)/wire.txt
	@echo "the comparison refused the moved flop and the truncated copy, and passed the added wire"

.DEFAULT_GOAL := $(eco_views_default_goal)
