# Murphi models of the host command protocol and the slot table (outside CI)

FORMAL_BUILD ?= build/formal
MODEL_RUN = FORMAL_BUILD=$(FORMAL_BUILD) sh formal/run_model.sh

.PHONY: model-tools model model-host model-host-network model-slot-resets model-slot-records \
        model-slot-waits model-slot-readback model-slot-readback-resets model-faults

# rumur comes from Debian; the models are compiled by the machine's cc
model-tools:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }

model-host model-host-network model-slot-resets model-slot-records model-slot-waits \
model-slot-readback model-slot-readback-resets model-faults: model-tools

model: model-host model-host-network model-slot-resets model-slot-records model-slot-waits \
       model-slot-readback model-slot-readback-resets model-faults

model-host:
	$(MODEL_RUN) host_protocol host_protocol pass

# four datagrams in flight, or three commands a session, with no image restart
model-host-network:
	$(MODEL_RUN) host_protocol host_protocol_network pass DATAGRAMS=4 image_restart=false
	$(MODEL_RUN) host_protocol host_protocol_long pass DATAGRAMS=3 COMMANDS=3 SEQUENCES=8 image_restart=false

# two-cell records, two resets of any domains, timeouts that may fire at any time, no readback
model-slot-resets:
	$(MODEL_RUN) slot_ownership slot_ownership_resets pass SHORTEST=2 readback=false

# records of one and two cells, no reset, no readback
model-slot-records:
	$(MODEL_RUN) slot_ownership slot_ownership_records pass RESETS=0 readback=false

# as the resets run with readbacks of whole records, but no wait may time out
model-slot-waits:
	$(MODEL_RUN) slot_ownership slot_ownership_waits pass SHORTEST=2 backstop=false \
	    readback_timeout=false readback_parts=false

# readbacks of any part of two-cell records, every timeout, no reset
model-slot-readback:
	$(MODEL_RUN) slot_ownership slot_readback pass SHORTEST=2 RESETS=0

# readbacks of whole two-cell records, one reset, only the readback engine times out
model-slot-readback-resets:
	$(MODEL_RUN) slot_ownership slot_readback_resets pass SHORTEST=2 RESETS=1 backstop=false \
	    readback_parts=false

# Each planted fault must be reported with its own message.
model-faults:
	$(MODEL_RUN) host_protocol host_fault1 "stored reply resent for another command" fault=1
	$(MODEL_RUN) host_protocol host_fault2 "command executed twice" fault=2
	$(MODEL_RUN) host_protocol host_fault3 "command executed twice" fault=3
	$(MODEL_RUN) host_protocol host_fault4 "command executed twice" fault=4
	$(MODEL_RUN) host_protocol host_fault5 "completes its session\" violated" fault=5 image_restart=false
	$(MODEL_RUN) host_protocol host_fault6 "command executed twice" fault=6
	$(MODEL_RUN) slot_ownership slot_fault1 "only a complete slot is held" fault=1 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault2 "only a complete slot is a partner" fault=2 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault3 "only a complete slot is held" fault=3 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault4 "partner word of another stream" fault=4 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault5 "a complete slot holds its ping" fault=5 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault6 "readback word from a slot not held" fault=6 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault7 "slot written out of cell order" fault=7 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault8 "a complete slot holds its ping" fault=8 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault9 "partner is not the previous ping's data" fault=9 RESETS=0
	$(MODEL_RUN) slot_ownership slot_fault10 "deadlock" fault=10 SHORTEST=2
	$(MODEL_RUN) slot_ownership slot_fault11 "readback word of an ended readback" fault=11 \
	    SHORTEST=2 RESETS=0
	$(MODEL_RUN) slot_ownership slot_fault12 "readback read ahead of a replay read" fault=12 \
	    SHORTEST=2 RESETS=0
	$(MODEL_RUN) slot_ownership slot_fault13 "readback word of an ended readback" fault=13 \
	    SHORTEST=2 RESETS=1 backstop=false
	$(MODEL_RUN) slot_ownership slot_fault14 "readback word of an ended readback" fault=14 \
	    SHORTEST=2 RESETS=0
	$(MODEL_RUN) slot_ownership slot_fault15 "a readback can return its words\" violated" fault=15 \
	    SHORTEST=2 RESETS=1 backstop=false readback_timeout=false readback_parts=false
