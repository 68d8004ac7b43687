# STAGES
# A long chain (make layout, make eco-revision, and make signoff through them) runs as stages. A stage that ends well
# leaves a stamp in STAMPS. Its first line holds the key of the chain's inputs (flow/stage_key.sh: the content of the
# listed paths, the thread count and the tools' versions) and a hash of the stamp of the stage before it; its second
# line, when it was made. A stage whose first line is what the present inputs and the stage before it give is kept and
# not made again, so that the chain goes on from its first stage not yet made, in a new checkout too, since the key
# reads content, not dates. A change of content in any input gives a new key, and every stage of the chain is made
# again; a stage made again changes its stamp, so every stage after it is made again too. A stage that fails leaves no
# stamp. The chain's make computes the key once and hands it to its stages as STAGE_KEY.
STAMPS      ?= $(WORK_HOME)/stamps
STAGE_TOOLS ?= openroad -version; yosys -V; sha256sum < $(FLOW_HOME)/Makefile
export STAGE_TOOLS

# $(1) stage name, $(2) the stage before it (empty for the first), $(3) make targets and settings that make the stage.
define RUN_STAGE
@test -n "$(STAGE_KEY)" || { echo "STAGE $(1): no STAGE_KEY given"; exit 1; }
@if [ -n "$(2)" ]; then \
		test -s $(STAMPS)/$(2) || { echo "STAGE $(1): the stage before it ($(2)) has no stamp"; exit 1; }; \
		after=$$(sha256sum < $(STAMPS)/$(2) | cut -c1-16); \
	else \
		after=start; \
	fi; \
	want="inputs $(STAGE_KEY) after $$after"; \
	if [ "$$(head -n 1 $(STAMPS)/$(1) 2>/dev/null)" = "$$want" ]; then \
		echo "STAGE $(1): kept ($$want)"; \
	else \
		rm -f $(STAMPS)/$(1); \
		echo "STAGE $(1): making ($$want) $$(date -u +%FT%TZ)"; \
		$(MAKE) --no-print-directory $(3) || { echo "STAGE $(1): FAILED"; exit 1; }; \
		mkdir -p $(STAMPS) && printf '%s\nmade %s\n' "$$want" "$$(date -u +%FT%T.%NZ)" > $(STAMPS)/$(1); \
		echo "STAGE $(1): made $$(date -u +%FT%TZ)"; \
	fi
endef

# The key of the paths in $(1), computed in the recipe that starts a chain; the recipe fails where it cannot be made.
STAGE_KEY_OF = NUM_CORES=$(NUM_CORES) flow/stage_key.sh $(1)
