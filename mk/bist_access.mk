# Sample-side access across BIST entry

BIST_ACCESS_BUILD ?= build/bist_access
BIST_ACCESS_ARGS  ?=

.PHONY: bist_access bist_access_bad

# Sweep mbist_en pulses and resets across sample-side accesses at both sample clocks
# The prerequisites name the copies of rev_c.mk, grade_1600_rev_c.mk and
# ted_mute.mk, so this file is read after those three.
bist_access: $(REV_C_BUILD)/src.sha256 $(GRADE_C_BUILD)/src.sha256
	BIST_ACCESS_BUILD=$(BIST_ACCESS_BUILD) scripts/bist_access.sh --copy 714=$(REV_C_SRC) --copy 625=$(GRADE_C_SRC) \
	  $(BIST_ACCESS_ARGS)

# Run the defect's sweeps on release 1.6's RTL, which must fail them
# That RTL hangs the bus after a short pulse and answers some applied writes
# with ERROR, so this passes only when every run of the defect fails. The
# reset runs pass there too, so they are left out.
bist_access_bad: $(TED_MUTE_BUILD)/src.sha256
	BIST_ACCESS_BUILD=$(BIST_ACCESS_BUILD)/bad scripts/bist_access.sh --copy 714=$(TED_MUTE_SRC) --expect-fail \
	  --runs 'pulse_write pulse_register pulse_map commit' $(BIST_ACCESS_ARGS)
