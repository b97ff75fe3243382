# ECO 3: revision 0x03's sources with the register bridge repair of eco3/ applied on top, in a
# copy under the build folder

ECO3_NAME := eco3
ECO3_BUILD := build/$(ECO3_NAME)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))
ECO3_RTL_FILES := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco3-source eco3-model-check

# Synchronized by content, as for ECO 1 and ECO 2
eco3-source:
	rm -rf $(ECO3_SRC).new
	mkdir -p $(ECO3_SRC).new
	cp -r rtl tb model tests $(ECO3_SRC).new/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -F 0 -d $(ECO3_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	! find $(ECO3_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO3_SRC)
	rsync -rc --delete $(ECO3_SRC).new/ $(ECO3_SRC)/
	rm -rf $(ECO3_SRC).new

eco3-model-check: eco3-source
	cd $(ECO3_SRC) && $(PYTHON) model/check_model.py
	cd $(ECO3_SRC) && $(PYTHON) model/gen_cases.py --check
