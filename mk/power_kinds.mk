# Virus power of a sign-off run by unit and kind

PYTHON ?= python3
POWER_KINDS_RUN     = $(or $(RUN),build/signoff/$(DESIGN)-trunk_fix)
POWER_KINDS_OUT     = $(or $(OUT),build/power_kinds/trunk_fix)
POWER_KINDS_COMPARE = $(or $(OUT),build/power_kinds/compare)
POWER_KINDS_BAD     = build/power_kinds/bad
POWER_KINDS         = $(PYTHON) scripts/power_kinds.py

.PHONY: power_kinds power_kinds_compare power_kinds_bad

# Table of one run, such as make power_kinds RUN=build/signoff/bayeux_tce-trunk_fix OUT=build/power_kinds/trunk_fix
power_kinds:
	$(POWER_KINDS) --run $(POWER_KINDS_RUN) --out $(POWER_KINDS_OUT)

# Change between two runs, such as make power_kinds_compare BEFORE=... AFTER=... OUT=build/power_kinds/rev_c
power_kinds_compare:
	@test -n "$(BEFORE)" -a -n "$(AFTER)" || { echo "power_kinds_compare: give BEFORE and AFTER run folders"; exit 1; }
	$(POWER_KINDS) --before $(BEFORE) --after $(AFTER) --out $(POWER_KINDS_COMPARE)

# Tables with power taken away or moved, which the checks must refuse
# One row missing is below the 0.05 mW of the sum check, so the instance
# check must find it. The clock buffers' rows together are far above it.
# Moving 3 % of the flip-flops' internal power to an inverter keeps the sum,
# so only the own OpenROAD run can find it.
power_kinds_bad:
	@mkdir -p $(POWER_KINDS_BAD)
	@table=$(POWER_KINDS_RUN)/power/instances.tsv; test -s $$table || { echo "power_kinds_bad: no $$table"; exit 1; }; \
	  awk -F'\t' 'NR == 1 || !($$2 ~ /^BUF/ && !dropped++)' $$table > $(POWER_KINDS_BAD)/one_row.tsv; \
	  grep -v '^clkbuf_' $$table > $(POWER_KINDS_BAD)/no_clock.tsv; \
	  awk -F'\t' -v OFS='\t' -v OFMT='%.17g' -v CONVFMT='%.17g' \
	    'NR == FNR { if ($$2 ~ /^(SDF|DFF)/) moved += 0.03 * $$3; next } \
	     FNR > 1 && $$2 ~ /^(SDF|DFF)/ { $$3 *= 0.97; $$6 = $$3 + $$4 + $$5 } \
	     FNR > 1 && $$2 ~ /^INV/ && !done++ { $$3 += moved; $$6 = $$3 + $$4 + $$5 } { print }' \
	    $$table $$table > $(POWER_KINDS_BAD)/moved.tsv
	@for case in "one_row:the table lacks 1 of" "no_clock:add up to" "moved:more than 1 % apart"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  echo "power_kinds_bad: $$name, expecting '$$expected'"; \
	  if $(POWER_KINDS) --run $(POWER_KINDS_RUN) --table $(POWER_KINDS_BAD)/$$name.tsv \
	       --out $(POWER_KINDS_BAD)/$$name > $(POWER_KINDS_BAD)/$$name.log 2>&1; then \
	    echo "power_kinds_bad: FAIL, the checks passed $(POWER_KINDS_BAD)/$$name.tsv"; exit 1; \
	  fi; \
	  grep '^power_kinds: FAIL' $(POWER_KINDS_BAD)/$$name.log | grep -F "$$expected" | sed 's/^/power_kinds_bad: /' | grep . \
	    || { echo "power_kinds_bad: FAIL, $$name failed for another reason"; tail -3 $(POWER_KINDS_BAD)/$$name.log; exit 1; }; \
	done
	@echo "power_kinds_bad: every bad table was refused by its check"
