# ============================================================================
# model.mk  Murphi model checks of the protocol, outside CI
# ============================================================================

.PHONY: model model-tools

model:
	python3 model/murphi/run.py

# rumur comes from the distribution's package
model-tools:
	apt-get update
	apt-get install -y rumur
