# QUEUE SPACE PROOF
# The free-count registers of the update and replay queues are proved against a count of the busy
# entries, from the reset and with every input of the queues left free.
SPACE_OUT ?= build/space_proof

.PHONY: space-proof

space-proof:
	rm -rf $(SPACE_OUT)
	mkdir -p $(SPACE_OUT)
	sby -f tests/formal/rac_space.sby --prefix $(SPACE_OUT)/rac_space > $(SPACE_OUT)/sby.log 2>&1; \
	    status=$$?; grep -E 'DONE|failed assertion' $(SPACE_OUT)/sby.log; exit $$status
