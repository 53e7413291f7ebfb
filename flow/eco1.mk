.PHONY: eco1-source eco1-function

# ECO 1
# The lane-stop fix (W6, W7) is a patch on a copy of the project in the build folder, so that the
# frozen RTL and scripts keep rebuilding release 1.1. The copy's build folder is its own.
ECO1_DIR   := $(BUILD)/eco1
ECO1_PATCH := eco/w6_w7.patch
ECO1_FILES := Makefile design.json constraints doc eco flow model rtl scripts signoff tb tests

eco1-source: $(ECO1_DIR)/project/.patched

$(ECO1_DIR)/project/.patched: $(ECO1_PATCH) $(RTL_FILES) $(wildcard tb/*) design.json
	rm -rf $(ECO1_DIR)/project
	mkdir -p $(ECO1_DIR)/project $(ECO1_DIR)/build
	cp -r $(ECO1_FILES) $(ECO1_DIR)/project/
	patch -d $(ECO1_DIR)/project -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	ln -sfn ../build $(ECO1_DIR)/project/build
	touch $@

# The bench, coverage and mutants on the patched design.
eco1-function: eco1-source
	cd $(ECO1_DIR)/project && signoff run signoff/txdsp.toml -j 4 --only design,bench,coverage,mutants \
	  --out build/signoff/function
