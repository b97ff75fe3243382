# ECO 2 (revision 0x03): revision 0x02's sources with the patches of eco2/ applied on top, in a
# copy under the build folder

ECO2_NAME := eco2
ECO2_BUILD := build/$(ECO2_NAME)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco2-source eco2-source-check eco2-model-check

# Synchronized by content, as for ECO 1
eco2-source:
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new
	cp -r rtl tb model tests $(ECO2_SRC).new/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -F 0 -d $(ECO2_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	! find $(ECO2_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO2_SRC)
	rsync -rc --delete $(ECO2_SRC).new/ $(ECO2_SRC)/
	rm -rf $(ECO2_SRC).new

# Revision 0x02's sources and patches stay as they are
eco2-source-check: eco2-source
	git diff --quiet HEAD -- rtl tb model tests eco || { echo "sources of revision 0x02 differ from the commit"; exit 1; }
	@echo "$(words $(ECO_PATCHES)) + $(words $(ECO2_PATCHES)) patches apply; changed against revision 0x02:"
	@$(MAKE) --no-print-directory eco-source > /dev/null
	@for dir in rtl tb model tests; do diff -rq $(ECO_SRC)/$$dir $(ECO2_SRC)/$$dir | sed 's/^Files //; s/ and .*//'; done || true

eco2-model-check: eco2-source
	cd $(ECO2_SRC) && $(PYTHON) model/check_model.py
	cd $(ECO2_SRC) && $(PYTHON) model/gen_cases.py --check
