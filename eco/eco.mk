# ECO 1 (revision 0x02): the released RTL, model, testbench and test data
# with the patches of eco/ applied, in a copy under the build folder

ECO_NAME := eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-source eco-source-check eco-model-check

# The copy is synchronized by content, so a file keeps its time unless the
# patches change its text, and what is built from it is rebuilt only then.
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model tests $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -F 0 -d $(ECO_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	! find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# The released sources must stay as they are: the patches apply to a copy.
eco-source-check: eco-source
	git diff --quiet HEAD -- rtl tb model tests || { echo "released sources differ from the commit"; exit 1; }
	@echo "$(words $(ECO_PATCHES)) patches apply; changed files:"
	@for dir in rtl tb model tests; do diff -rq $$dir $(ECO_SRC)/$$dir | sed 's/^Files //; s/ and .*//'; done || true

# Model checks and test data of the patched copy
eco-model-check: eco-source
	cd $(ECO_SRC) && $(PYTHON) model/check_model.py
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --check
