# the hand-off list of spare cells against a database, by default the one
# that the views were written from
.PHONY: check-spares

SPARE_LIST ?= $(BUILD)/views/$(TOP)_spares.csv
SPARE_ODB ?= $(BUILD)/6_final.odb
check-spares:
	@test -f $(SPARE_LIST) || { echo "check-spares: $(SPARE_LIST) is missing"; exit 1; }
	@test -f $(SPARE_ODB) || { echo "check-spares: $(SPARE_ODB) is missing"; exit 1; }
	SPARE_ODB=$(SPARE_ODB) SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/spare_list.tcl
