# Clipped-pixel count by functional ECO on the kit-update database

CLIP = $(ROOT)/build/eco_clip
CLIP_STAMPS = $(CLIP)/stamps
CLIP_LOGS = $(CLIP)/logs
CLIP_SRC = $(CLIP)/src
CLIP_PATCHES = $(sort $(wildcard eco/clip/*.patch))
CLIP_DESIGN = designs/$(DESIGN)_clip.json
CLIP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CLIP_DESIGN)"))["files"]))')

.PHONY: clip-src

# Stage hashes in the ECO's own stamps: $(1) stage, $(2) earlier stage, $(3) input files, $(4) settings
define clip_hash
$(CLIP_STAMPS)/$(1).sha: FORCE $(if $(2),$(CLIP_STAMPS)/$(2).sha)
	@mkdir -p $(CLIP_STAMPS)
	@{ echo "$(sort $(3)) $(4)"; cat $(if $(2),$(CLIP_STAMPS)/$(2).sha) $(sort $(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco-clip $(1): inputs changed"; fi
endef

# Copy the frozen RTL and bench and apply the change to the copy
$(eval $(call clip_hash,src,,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(CLIP_PATCHES)))
$(CLIP_STAMPS)/src.done: $(CLIP_STAMPS)/src.sha
	rm -rf $(CLIP_SRC)
	mkdir -p $(CLIP_SRC)
	cp -r rtl tb $(CLIP_SRC)/
	for patch in $(CLIP_PATCHES); do \
	  echo "eco-clip: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(CLIP_SRC) < $$patch || exit 1; \
	done
	@! find $(CLIP_SRC) -name '*.rej' | grep .
	@touch $@

clip-src: $(CLIP_STAMPS)/src.done

# Saturation proof of the patched counter, and its failure on a counter that wraps
.PHONY: clip-proofs
clip-proofs: $(CLIP_STAMPS)/src.done
	python3 formal/clip_proofs.py --rtl $(CLIP_SRC)/rtl --work $(CLIP)/formal

# Hand mutants of the clipped-pixel count, each run through every run of the patched bench
.PHONY: clip-hand-mutants
clip-hand-mutants: $(CLIP_STAMPS)/src.done
	python3 eco/clip/hand_mutants.py --work $(CLIP)/hand_mutants --jobs 4
