# Bad input of flow/scripts/check_makefile.sh: a simple assignment that
# expands a variable defined further down
CHAIN_TABLE := $(RESULTS_FOLDER)/scan_chains.txt

FORCE:
	@echo $(CHAIN_TABLE)

RESULTS_FOLDER := results
