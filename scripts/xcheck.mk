# Reset four-state check
.PHONY: xcheck

xcheck:
	bash scripts/xcheck/run.sh
