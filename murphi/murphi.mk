# Slot protocol model checks

.PHONY: model
model:
	bash murphi/run.sh
