.PHONY: model
model:
	models/murphi/run.sh build/model
