PYTHON ?= python3

.PHONY: model-test cases

model-test:
	$(PYTHON) model/test_model.py

# the cases are committed, so a regeneration must leave the checkout unchanged
cases:
	$(PYTHON) model/gen_cases.py tests/cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"
