# Landing checks: model and generated files, function checks of sign-off, the flow through
# routing, the early sign-off and the project's own checks

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_OUT = $(BUILD_DIR)/ci

.PHONY: ci model-check function-check

# Matrix checks and the generated ROMs and vectors against a fresh copy
model-check:
	@mkdir -p $(CI_OUT)/roms $(CI_OUT)/cases
	python3 -m model.matrix > $(CI_OUT)/matrix.txt
	python3 -m model.matrix --write-rtl --rtl-dir $(CI_OUT)/roms > /dev/null
	for file in $(CI_OUT)/roms/*.v; do cmp $$file rtl/$$(basename $$file) || exit 1; done
	python3 -m model.vectors --directory $(CI_OUT)/cases > /dev/null
	for file in $(CI_OUT)/cases/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_function

ci:
	$(MAKE) model-check
	$(MAKE) function-check
	$(MAKE) ci-flow
	$(MAKE) own-checks
