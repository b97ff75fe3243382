# ECO 2's GDS held against the filled GDS of release 1.3, mask by mask

ECO2_GDS ?= build/eco2/final/$(TOP).gds
ECO2_MASKS ?= Via1 Metal2 Via2 Metal3
ECO2_REFERENCE_GDS := build/filled/final/$(TOP).gds
ECO2_CHECKS := build/eco2/checks
ECO2_XOR_SELFTEST := build/eco2/xor_selftest
ECO2_XOR_THREADS := 4
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
ECO2_XOR = $(KLAYOUT_PYTHON) flow/eco2/gds_xor.py --threads $(ECO2_XOR_THREADS)

.PHONY: eco2-xor eco2-xor-selftest

# A bare mask name allows every datatype that the kit's layer map gives it (drawing, pin,
# text and fill); a name such as Metal2.filler or a pair such as 10/22 allows only that one.
eco2-xor:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	mkdir -p $(ECO2_CHECKS)
	$(ECO2_XOR) $(ECO2_REFERENCE_GDS) $(ECO2_GDS) --allow $(ECO2_MASKS) --report $(ECO2_CHECKS)/xor.txt

# Small layouts with one difference each, then the filled GDS with one Activ fill square of the
# top cell moved by 0.1 um, which must fail with only Metal2 allowed
eco2-xor-selftest:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	rm -rf $(ECO2_XOR_SELFTEST)
	mkdir -p $(ECO2_XOR_SELFTEST)
	$(KLAYOUT_PYTHON) flow/eco2/test_gds_xor.py --work $(ECO2_XOR_SELFTEST)/small
	$(KLAYOUT_PYTHON) flow/eco2/move_gds_shape.py --gds $(ECO2_REFERENCE_GDS) --layer 1/22 --dx 0.1 \
	  --out $(ECO2_XOR_SELFTEST)/$(TOP).gds
	! $(ECO2_XOR) $(ECO2_REFERENCE_GDS) $(ECO2_XOR_SELFTEST)/$(TOP).gds --allow Metal2 \
	  --report $(ECO2_XOR_SELFTEST)/xor.txt > $(ECO2_XOR_SELFTEST)/xor.log 2>&1
	grep -E '^Activ.filler +1/22 .* changed$$' $(ECO2_XOR_SELFTEST)/xor.txt
	grep '^XOR FAIL Activ.filler 1/22 differ and are not allowed' $(ECO2_XOR_SELFTEST)/xor.txt
	@echo "ok   XOR fails on the filled GDS with one Activ fill square moved"
