# protocol models, run outside CI
.PHONY: model
model:
	model/murphi/run.sh
	model/murphi/run.sh --seeded
