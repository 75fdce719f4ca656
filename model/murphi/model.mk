MODEL_WORK = build/model_murphi
MODEL_NAMES = verification_protocol verification_pipeline
MODEL_THREADS = 2
MODEL_SECONDS = 300

.PHONY: model

# a verifier that times out, finds an error, a deadlock or a lost liveness property fails the target
model:
	mkdir -p $(MODEL_WORK)
	command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	for name in $(MODEL_NAMES); do \
	  rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_WORK)/$$name.c model/murphi/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_WORK)/$$name $(MODEL_WORK)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_WORK)/$$name > $(MODEL_WORK)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 6 $(MODEL_WORK)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "$$name: no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_WORK)/$$name.log; then echo "$$name: FAILED"; exit 1; fi; \
	  echo "$$name: passed"; \
	done
