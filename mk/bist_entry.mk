# BIST-entry window

BIST_ENTRY_BUILD ?= build/bist_entry
BIST_ENTRY_ARGS  ?=

.PHONY: bist_entry

# Sweep the hclk phase before BIST entry at both sample clocks, outside CI
# Each period runs on its own grade's copy. The script refuses copies whose
# RTL differs, since the grades share release 1.2's RTL.
bist_entry: $(LOCK_BUILD)/src.sha256 $(GRADE_BUILD)/src.sha256
	BIST_ENTRY_BUILD=$(BIST_ENTRY_BUILD) scripts/bist_entry.sh --copy 714=$(LOCK_SRC) --copy 625=$(GRADE_SRC) \
	  $(BIST_ENTRY_ARGS)
