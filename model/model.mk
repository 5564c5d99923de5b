# Model checks outside CI: the Murphi models of the command crossing, the replay pipeline and the issue wait
#   make model    every model passes and every fault variant fails (about seven and a half minutes)

.PHONY: model model-check

model:
	BUILD=$(abspath build/murphi) bash model/murphi/run.sh

# Op count, inactive columns, memory map and replay of every K, as in CI
model-check:
	cd model && python3 check_all_k.py --replay
