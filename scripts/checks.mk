.PHONY: ci

ci:
	scripts/ci.sh
