# Murphi models of the transport protocol and the lane wavefront, checked with rumur

SELF := $(lastword $(MAKEFILE_LIST))
FORMAL := $(patsubst %/,%,$(dir $(SELF)))
OUT ?= build/formal
TIMEOUT ?= 300
THREADS ?= 2
RUMUR ?= rumur
export TIMEOUT THREADS RUMUR

CHECK = $(FORMAL)/check_model.sh run $(OUT)
set = 's/^  $(1): .*;/  $(1): $(2);/'

TRANSPORT := $(FORMAL)/transport.m
WAVEFRONT := $(FORMAL)/wavefront.m

# Variants that must hold, then the rules as they stood before the two
# counterexamples, then copies with a planted fault. The last two groups must
# fail with the property named.
CHECKS := transport transport_wrap_2 \
          wavefront wavefront_6_lanes wavefront_6_lanes_7_rows wavefront_2_lanes \
          wavefront_narrow_first
COUNTEREXAMPLES := transport_no_picture_rule wavefront_no_finish_rule \
                   wavefront_no_finish_rule_6_lanes
PLANTED := transport_no_sequence transport_no_offset transport_no_identity \
           transport_no_resync wavefront_gate_early
ALL := $(CHECKS) $(COUNTEREXAMPLES) $(PLANTED)

.PHONY: all tools $(ALL)

# A run that breaks off leaves no result, and the summary counts it as failed.
all: tools
	@rm -f $(OUT)/*.result
	@$(MAKE) -k -f $(SELF) $(ALL); \
	$(FORMAL)/check_model.sh summary $(OUT) $(ALL)

tools:
	@command -v $(RUMUR) > /dev/null 2>&1 || apt-get install -y rumur \
	  || { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) > /dev/null 2>&1 || { echo "$(RUMUR) is missing" >&2; exit 1; }
	@command -v $(CC) > /dev/null 2>&1 || { echo "$(CC) is missing" >&2; exit 1; }
	@mkdir -p $(OUT)

# transport: stale pictures dropped
transport: tools
	@$(CHECK) $@ pass $(TRANSPORT)

transport_wrap_2: tools
	@$(CHECK) $@ pass $(TRANSPORT) $(call set,WRAP,2) $(call set,LOSSES,2)

transport_no_picture_rule: tools
	@$(CHECK) $@ 'NAL unit delivered good twice' \
	  $(TRANSPORT) $(call set,PICTURE_RULE,0)

transport_no_sequence: tools
	@$(CHECK) $@ 'NAL unit delivered good twice|NAL unit lost without a fault report' \
	  $(TRANSPORT) 's/gap := d.sequence != expected;/gap := false;/'

transport_no_offset: tools
	@$(CHECK) $@ 'fragment appended to another NAL unit' \
	  $(TRANSPORT) 's/follows := d.offset = next_offset & /follows := /'

transport_no_identity: tools
	@$(CHECK) $@ 'fragment appended to another NAL unit' \
	  $(TRANSPORT) 's/follows := d.offset = next_offset & .*;/follows := d.offset = next_offset;/'

transport_no_resync: tools
	@$(CHECK) $@ 'the last NAL unit is delivered good' \
	  $(TRANSPORT) '/^  if !sync then/,/^    return;/s/if zero then/if false then/'

# wavefront: rows finish in order
wavefront: tools
	@$(CHECK) $@ pass $(WAVEFRONT)

wavefront_6_lanes: tools
	@$(CHECK) $@ pass $(WAVEFRONT) $(call set,LANES,6) $(call set,HEIGHT1,4)

wavefront_6_lanes_7_rows: tools
	@$(CHECK) $@ pass $(WAVEFRONT) $(call set,LANES,6) $(call set,HEIGHT0,3) $(call set,HEIGHT1,4)

wavefront_2_lanes: tools
	@$(CHECK) $@ pass $(WAVEFRONT) $(call set,LANES,2)

wavefront_narrow_first: tools
	@$(CHECK) $@ pass $(WAVEFRONT) \
	  $(call set,WIDTH0,2) $(call set,HEIGHT0,1) $(call set,WIDTH1,4) $(call set,HEIGHT1,2)

wavefront_no_finish_rule: tools
	@$(CHECK) $@ 'entry overwritten before the row below' \
	  $(WAVEFRONT) $(call set,FINISH_RULE,0)

wavefront_no_finish_rule_6_lanes: tools
	@$(CHECK) $@ 'entry overwritten before the row below' \
	  $(WAVEFRONT) $(call set,FINISH_RULE,0) $(call set,LANES,6) $(call set,HEIGHT1,4)

wavefront_gate_early: tools
	@$(CHECK) $@ 'top read of an entry never written|top read of another row' \
	  $(WAVEFRONT) 's/& state\[p\].past > x);/\& state[p].past >= x);/'
