.PHONY: unit

unit:
	tests/unit/run_unit.sh
