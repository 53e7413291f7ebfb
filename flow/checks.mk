.PHONY: check-clocks check-gray

# CLOCK TREE AND GRAY BUS CHECKS
# Both judge the final database and its extracted parasitics. The placed database that CHECK_DB
# names by default for the other checks is replaced here, unless CHECK_DB is given on the command
# line or in the environment. CHECK_SPEF=placement estimates the wires of an unrouted database.
ifneq ($(filter undefined file,$(origin CHECK_DB)),)
check-clocks check-gray: CHECK_DB = $(BUILD)/6_final.odb
endif
CHECK_SPEF ?= $(BUILD)/6_final.spef

check-clocks: | $(KIT_TIMING_LIBS)
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_clocks.tcl

check-gray: | $(KIT_TIMING_LIBS)
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_gray.tcl
