# Record store scan rules

SCAN_RULES_BUILD ?= build/scan_rules
SCAN_RULES_ARGS  ?=

.PHONY: scan_rules scan_rules_bad

# Check the scan rules of the record store at both sample clocks
# The prerequisites name the copies of rev_c.mk, grade_1600_rev_c.mk and
# ted_mute.mk, so this file is read after those three.
scan_rules: $(REV_C_BUILD)/src.sha256 $(GRADE_C_BUILD)/src.sha256
	SCAN_RULES_BUILD=$(SCAN_RULES_BUILD) scripts/scan_rules.sh --copy 714=$(REV_C_SRC) --copy 625=$(GRADE_C_SRC) \
	  $(SCAN_RULES_ARGS)

# Run the defects' cases on release 1.6's RTL, which must fail them
# That RTL fits the entries that scan_start clears in the same CTRL write and
# keeps the entry of a record whose scan number has wrapped, so this passes
# only when every run fails on its rule parts with its control parts passing.
# A single scan_start also moves the 8-bit number there, so the stage case
# passes on it and is left out.
scan_rules_bad: $(TED_MUTE_BUILD)/src.sha256
	SCAN_RULES_BUILD=$(SCAN_RULES_BUILD)/bad scripts/scan_rules.sh --copy 714=$(TED_MUTE_SRC) --expect-fail \
	  --cases 'fit wrap' $(SCAN_RULES_ARGS)
