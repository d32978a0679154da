# Spare gate table of the release layout

SPARE_TABLE = python3 scripts/spare_table.py $(addprefix --lef ,$(PLATFORM_LEFS))
.PHONY: spare-table spare-table-current spare-table-test

# Check the spares and write their table
spare-table: $(FINAL_DONE)
	$(SPARE_TABLE) $(FINAL)/final.def --run $(LAYOUT_RUN) --out doc/generated/spares.rst

# The committed table must be the final layout's
spare-table-current: $(FINAL_DONE)
	rm -rf $(OWN)/spares
	$(SPARE_TABLE) $(FINAL)/final.def --run $(LAYOUT_RUN) --out $(OWN)/spares/spares.rst
	diff doc/generated/spares.rst $(OWN)/spares/spares.rst || \
		{ echo "spare-table-current: doc/generated/spares.rst differs from the final layout's spares"; exit 1; }

# The check must fail on two damaged copies, each for its own reason rather than on a crash: one spare moved into
# the rows beside a register file, and one free gate with an input cut from its tie onto a logic net
spare-table-test: $(FINAL_DONE)
	rm -rf $(OWN)/spares_bad
	@set -e; for fault in keep-out half-connected; do \
		case $$fault in \
			keep-out) expected='^FAIL: no spare lies in any' ;; \
			half-connected) expected='^FAIL: every spare gate is free or used, .* is half-connected' ;; \
		esac; \
		echo "spare-table-test: $$fault"; \
		$(SPARE_TABLE) $(FINAL)/final.def --damage $(OWN)/spares_bad/$$fault.def --fault $$fault; \
		status=0; $(SPARE_TABLE) $(OWN)/spares_bad/$$fault.def --run $(LAYOUT_RUN) --out $(OWN)/spares_bad/$$fault.rst \
			> $(OWN)/spares_bad/$$fault.log 2>&1 || status=$$?; \
		grep -v '^pass: cluster' $(OWN)/spares_bad/$$fault.log || true; \
		if [ $$status -eq 1 ] && grep -q "$$expected" $(OWN)/spares_bad/$$fault.log; then \
			echo "spare-table-test: the $$fault copy failed for its reason, as it must"; \
		else \
			echo "spare-table-test: the $$fault copy did not fail for its reason (exit $$status)"; exit 1; \
		fi; \
	done
