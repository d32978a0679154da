# Spare gate table of the release 1.1 layout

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

# The check must fail on a copy with one spare moved into the rows beside a register file, and fail on the
# keep-out rather than on a crash
spare-table-test: $(FINAL_DONE)
	mkdir -p $(OWN)/spares_bad
	$(SPARE_TABLE) $(FINAL)/final.def --damage $(OWN)/spares_bad/final.def
	$(SPARE_TABLE) $(OWN)/spares_bad/final.def --run $(LAYOUT_RUN) --out $(OWN)/spares_bad/spares.rst \
		> $(OWN)/spares_bad/check.log 2>&1; status=$$?; cat $(OWN)/spares_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: no spare lies in any' $(OWN)/spares_bad/check.log; then \
		echo "spare-table-test: the damaged layout failed on its keep-out, as it must"; \
	else \
		echo "spare-table-test: the damaged layout did not fail on its keep-out (exit $$status)"; exit 1; \
	fi
