# SLVT and LVT shares of each level

include tests/flat_timing/layouts.mk

VT_SHARE_BUILD := $(BUILD)/checks/vt_share
VT_SHARE_CAP := 25
VT_SHARE_BLOCKS := --block fakeram_256x64 --block cal_bank
VT_SHARE_NETLISTS := bank_final:cal_bank:$(CHECKS_BANK_NETLIST) top_final:imd3cal:$(CHECKS_TOP_NETLIST) \
    bank_synth:cal_bank:$(CHECKS_BANK_SYNTH) top_synth:imd3cal:$(CHECKS_TOP_SYNTH)

.PHONY: vt-share vt-share-selftest

vt-share: $(CHECKS_BANK_NETLIST) $(CHECKS_TOP_NETLIST)
	@mkdir -p $(VT_SHARE_BUILD)
	python3 tests/vt_share/vt_share.py --cap $(VT_SHARE_CAP) $(VT_SHARE_BLOCKS) \
	    $(addprefix --netlist ,$(VT_SHARE_NETLISTS)) | tee $(VT_SHARE_BUILD)/vt_share.txt; exit $${PIPESTATUS[0]}

# Turn every RVT cell of the bank into SLVT in a copy; the check must fail on it
vt-share-selftest: $(CHECKS_BANK_NETLIST)
	@mkdir -p $(VT_SHARE_BUILD)/selftest
	@echo "$@: bank netlist with every RVT cell made SLVT"
	sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)R(\s)/\1SL\2/' $(CHECKS_BANK_NETLIST) > $(VT_SHARE_BUILD)/selftest/cal_bank.v
	@if python3 tests/vt_share/vt_share.py --cap $(VT_SHARE_CAP) $(VT_SHARE_BLOCKS) \
	        --netlist bank_slvt:cal_bank:$(VT_SHARE_BUILD)/selftest/cal_bank.v > $(VT_SHARE_BUILD)/selftest/vt_share.txt; then \
	    cat $(VT_SHARE_BUILD)/selftest/vt_share.txt; echo "$@: FAIL (the SLVT copy passed)"; exit 1; \
	elif grep -q "bank_slvt: FAIL, SLVT share" $(VT_SHARE_BUILD)/selftest/vt_share.txt; then \
	    grep "FAIL, SLVT share" $(VT_SHARE_BUILD)/selftest/vt_share.txt; echo "$@: PASS (the SLVT copy failed on its share)"; \
	else cat $(VT_SHARE_BUILD)/selftest/vt_share.txt; echo "$@: FAIL (the run failed for another reason)"; exit 1; fi
