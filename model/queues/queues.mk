# Proofs of the write scheduler's queues

QUEUE_PROOF_OUT := build/model/queues

.PHONY: model-queues

# Prove the bank order of the address unit, the queue invariants and the nets of the queue mutants
# Steppings B, E and F are proved on the copies of their RTL that these targets write.
model-queues: eco-rtl e-rtl f-rtl
	python3 model/queues/prove.py --build $(QUEUE_PROOF_OUT)
