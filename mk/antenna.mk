# ============================================================================
# antenna.mk    Strict antenna check of the layout GDS
# ============================================================================

BUILD ?= build/mimetite_rsp

GDS             ?= $(LAYOUT_GDS)
THREADS         ?= $(NUM_CORES)
KLAYOUT         ?= klayout
ANTENNA_TIMEOUT ?= 10800
ANTENNA_DIR      = $(BUILD)/antenna
ANTENNA_SELFTEST = $(ANTENNA_DIR)/selftest

KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

ANTENNA_CHECK = python3 tests/layout/check_antenna.py --threads $(THREADS) \
                  --timeout $(ANTENNA_TIMEOUT) --klayout $(KLAYOUT)

.PHONY: check-antenna check-antenna-selftest

# ----------------------------------------------------------------------------
# Strict copy of the kit deck
# ----------------------------------------------------------------------------

# The kit deck treats a net as protected when a driver or diode joins it
# on any layer, and then holds it to the Ant.e limit of 20000. The copy
# holds every net to Ant.b and counts a driver or diode only from the
# layer that joins it, as the metal below was etched without it. The copy
# is written from the installed kit on every run and never kept.
define strict_deck
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(1)
endef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

check-antenna:
	@mkdir -p $(ANTENNA_DIR)
	$(call strict_deck,$(ANTENNA_DIR)/antenna_strict.drc)
	$(ANTENNA_CHECK) --deck $(ANTENNA_DIR)/antenna_strict.drc --gds $(GDS) --top mimetite_rsp \
	  --work $(ANTENNA_DIR) | tee $(ANTENNA_DIR)/check_antenna.log

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

# The test layouts hold one kit SRAM macro with wires on its address
# inputs. The bad one must fail on three nets: a bare Metal2 wire (589),
# a Metal2 wire whose diode only a Metal3 jumper joins (439, which the kit
# deck passes) and a Metal4 wire just over the allowance (229). The good
# one must pass with the same long Metal2 wire joined to a diode on Metal2
# and a Metal4 wire that stands (211). Every way for the run to go wrong
# must fail as well.
define antenna_failure
	if $(2) > $(ANTENNA_SELFTEST)/$(1).log 2>&1; then \
	  cat $(ANTENNA_SELFTEST)/$(1).log; echo "FAIL check_antenna passed $(1)"; exit 1; \
	fi
endef

define antenna_line
	grep -m 1 '$(2)' $(ANTENNA_SELFTEST)/$(1).log || \
	  { echo "FAIL selftest did not report: $(2)"; exit 1; }
endef

check-antenna-selftest:
	@rm -rf $(ANTENNA_SELFTEST)
	@mkdir -p $(ANTENNA_SELFTEST)
	$(call strict_deck,$(ANTENNA_SELFTEST)/antenna_strict.drc)
	python3 tests/layout/antenna_gds.py --sram-gds $(KIT_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	  --sram-lef $(KIT_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --cell-gds $(KIT_CELLS)/gds/sg13g2_stdcell.gds --out $(ANTENNA_SELFTEST)

	$(call antenna_failure,bad,$(ANTENNA_CHECK) --deck $(ANTENNA_SELFTEST)/antenna_strict.drc \
	  --gds $(ANTENNA_SELFTEST)/antenna_bad.gds --top antenna_bad --work $(ANTENNA_SELFTEST)/bad)
	cat $(ANTENNA_SELFTEST)/bad.log
	$(call antenna_line,bad,^FAIL Ant.b_Metal2: ratio 589\.)
	$(call antenna_line,bad,^FAIL Ant.b_Metal2: ratio 438\.)
	$(call antenna_line,bad,^FAIL Ant.b_Metal4: ratio 229\.)

	$(ANTENNA_CHECK) --deck $(ANTENNA_SELFTEST)/antenna_strict.drc \
	  --gds $(ANTENNA_SELFTEST)/antenna_good.gds --top antenna_good --work $(ANTENNA_SELFTEST)/good \
	  > $(ANTENNA_SELFTEST)/good.log 2>&1 || \
	  { cat $(ANTENNA_SELFTEST)/good.log; echo "FAIL check_antenna failed the good layout"; exit 1; }
	cat $(ANTENNA_SELFTEST)/good.log
	$(call antenna_line,good,^INFO Ant.b_Metal4: ratio 210\.[0-9]* stands)

	$(call antenna_failure,kit_deck,$(ANTENNA_CHECK) --deck $(KIT_DECKS)/antenna.drc \
	  --gds $(ANTENNA_SELFTEST)/antenna_bad.gds --top antenna_bad --work $(ANTENNA_SELFTEST)/kit_deck)
	$(call antenna_line,kit_deck,^FAIL deck: )
	$(call antenna_failure,missing_gds,$(ANTENNA_CHECK) --deck $(ANTENNA_SELFTEST)/antenna_strict.drc \
	  --gds $(ANTENNA_SELFTEST)/missing.gds --work $(ANTENNA_SELFTEST)/missing_gds)
	$(call antenna_line,missing_gds,^FAIL input: )
	$(call antenna_failure,no_klayout,$(ANTENNA_CHECK) --klayout $(ANTENNA_SELFTEST)/klayout \
	  --deck $(ANTENNA_SELFTEST)/antenna_strict.drc \
	  --gds $(ANTENNA_SELFTEST)/antenna_bad.gds --top antenna_bad --work $(ANTENNA_SELFTEST)/no_klayout)
	$(call antenna_line,no_klayout,^FAIL klayout: .* not found)
	$(call antenna_failure,crash,$(ANTENNA_CHECK) --deck $(ANTENNA_SELFTEST)/antenna_strict.drc \
	  --gds $(ANTENNA_SELFTEST)/antenna_bad.gds --top no_such_cell --work $(ANTENNA_SELFTEST)/crash)
	$(call antenna_line,crash,^FAIL klayout: exit status)
	$(call antenna_failure,time_out,$(ANTENNA_CHECK) --timeout 1 --deck $(ANTENNA_SELFTEST)/antenna_strict.drc \
	  --gds $(ANTENNA_SELFTEST)/antenna_bad.gds --top antenna_bad --work $(ANTENNA_SELFTEST)/time_out)
	$(call antenna_line,time_out,^FAIL klayout: time-out)
	$(call antenna_failure,no_lyrdb,$(ANTENNA_CHECK) --lyrdb $(ANTENNA_SELFTEST)/missing.lyrdb \
	  --top antenna_good --work $(ANTENNA_SELFTEST)/no_lyrdb)
	$(call antenna_line,no_lyrdb,^FAIL lyrdb: .* not written)

# Database of the good layout with one category renamed and one value of unknown kind
	sed -e 's/<name>Ant.i</<name>Ant.j</' -e '0,/\[#sum_m1_m4\] float:/s//[#sum_m1_m4] complex:/' \
	  $(ANTENNA_SELFTEST)/good/antenna.lyrdb > $(ANTENNA_SELFTEST)/doctored.lyrdb
	$(call antenna_failure,doctored,$(ANTENNA_CHECK) --lyrdb $(ANTENNA_SELFTEST)/doctored.lyrdb \
	  --top antenna_good --work $(ANTENNA_SELFTEST)/doctored)
	$(call antenna_line,doctored,^FAIL lyrdb: unknown category Ant.j)
	$(call antenna_line,doctored,^FAIL lyrdb: unread value .\[#sum_m1_m4\] complex)
	@echo "PASS check-antenna-selftest"
