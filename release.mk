# Releases. This tree builds both sign-off levels: tuxford_sru_2_1, the three-pipeline product, and
# tuxford_sru_2160p30, the two-pipeline derivative. Each release whose commit is recorded below is rebuilt from its
# release commit in a worktree under the build folder, and signed off there by its own configuration:
# make signoff RELEASE=3.0.2 (or 2.1.2, 3.0.1, 2.1.1, 3.0, 2.1, 2.0, 1.2, 1.1, 1.0).

RELEASE ?=
RELEASES := $(BUILD)/releases

# Commit, make target, final DEF and the full SHA-256 of that DEF of each older release
RELEASE_COMMIT_1.0 := 75a177177ab79339468ed3d40e459a2d5669698e
RELEASE_GOAL_1.0 := eco
RELEASE_DEF_1.0 := build/layout/final.def
RELEASE_DEF_SHA256_1.0 := 504ced273f441ee639219cb768875c4e257a46c4830bf82c4c677f7eca4cf9c4
RELEASE_COMMIT_1.1 := 3c00a193d09ad65c655f1c2391cabd90aef97f4b
RELEASE_GOAL_1.1 := patch
RELEASE_DEF_1.1 := build/patch/final.def
RELEASE_DEF_SHA256_1.1 := 27e5bdb9151f1efb79ba2fae2f0fb7214fdbd4d2bc61867db7219e1a9ed77fa5
RELEASE_COMMIT_1.2 := 2c02672b89a5d79028de7901c0789f4cf3c9639d
RELEASE_GOAL_1.2 := metal
RELEASE_DEF_1.2 := build/release-1.2/metal/final.def
RELEASE_DEF_SHA256_1.2 := 6117a17b7fec2409192cbf94f176e89b832887e2ccecd88d29314c4aa4b91490
RELEASE_COMMIT_2.0 := c3fef61ca3589b871819359600067e64c204608e
RELEASE_GOAL_2.0 := eco
RELEASE_DEF_2.0 := build/layout/final.def
RELEASE_DEF_SHA256_2.0 := de6174028fc873400050ba664c30f7f4559f2f4c95e8366bcda8f8beda00b4b7
RELEASE_COMMIT_2.1 := 9466c09f1300471224435c78547a509352191aa3
RELEASE_GOAL_2.1 := eco
RELEASE_DEF_2.1 := build/layout/final.def
RELEASE_DEF_SHA256_2.1 := b4dc9a98955abe1e46c271c8c7ec0af74f794b16a7c6f899d0e725b030af645d

# Release 3.0 is the derivative, so its commit's make is given LEVEL=2160p30. Its commit and the SHA-256 of its
# final DEF are known only once the release run on that commit has passed, so the commit after it holds them.
RELEASE_LEVEL_3.0 := 2160p30
RELEASE_COMMIT_3.0 := 4bed9fdc1d4b7c2a6402cd36881abfea2312723f
RELEASE_GOAL_3.0 := eco
RELEASE_DEF_3.0 := build/2160p30/layout/final.def
RELEASE_DEF_SHA256_3.0 := 22ab7b86a37ad3a60197134174749ec095536d0135800118318021a1c59a67ae

# Releases 3.0.1 and 2.1.1 change only the hand-off views of releases 3.0 and 2.1, so each keeps its product's final
# DEF. Both come from one commit, and each is rebuilt there for its own level alone.
RELEASE_LEVEL_3.0.1 := 2160p30
RELEASE_COMMIT_3.0.1 := 00ba39b5c8f77b1660b4dea016f61e3bdd49a767
RELEASE_GOAL_3.0.1 := eco
RELEASE_DEF_3.0.1 := build/2160p30/layout/final.def
RELEASE_DEF_SHA256_3.0.1 := $(RELEASE_DEF_SHA256_3.0)
RELEASE_LEVEL_2.1.1 := 2_1
RELEASE_COMMIT_2.1.1 := 00ba39b5c8f77b1660b4dea016f61e3bdd49a767
RELEASE_GOAL_2.1.1 := eco
RELEASE_DEF_2.1.1 := build/layout/final.def
RELEASE_DEF_SHA256_2.1.1 := $(RELEASE_DEF_SHA256_2.1)
# Releases 3.0.2 and 2.1.2 mend the reset crossings with a new layout of each product. Both come from one commit,
# and each is rebuilt there for its own level alone.
RELEASE_LEVEL_3.0.2 := 2160p30
RELEASE_COMMIT_3.0.2 := 45120ca4c50009b23a17120c83993463fc3bf9f1
RELEASE_GOAL_3.0.2 := eco
RELEASE_DEF_3.0.2 := build/2160p30/layout/final.def
RELEASE_DEF_SHA256_3.0.2 := 458edcd74eae0b09141302f70892aa57a251d495b9fd00ed823fa559381863b8
RELEASE_LEVEL_2.1.2 := 2_1
RELEASE_COMMIT_2.1.2 := 45120ca4c50009b23a17120c83993463fc3bf9f1
RELEASE_GOAL_2.1.2 := eco
RELEASE_DEF_2.1.2 := build/layout/final.def
RELEASE_DEF_SHA256_2.1.2 := b77948f3a4b02a33c97613a27709a1720ddfeaaa0e8428a7afd63c9f583726ac
RELEASE_NAMES := 3.0.2, 2.1.2, 3.0.1, 2.1.1, 3.0, 2.1, 2.0, 1.2, 1.1 or 1.0

# Final layout of this tree's level, or the worktree of an older release
ifeq ($(RELEASE),)
FINAL := $(LAYOUT)
FINAL_DONE := $(LAYOUT)/eco.done
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
else ifeq ($(RELEASE_GOAL_$(RELEASE)),)
$(error RELEASE is $(RELEASE_NAMES), not $(RELEASE))
else ifeq ($(RELEASE_COMMIT_$(RELEASE)),)
$(error release $(RELEASE) can be rebuilt only once RELEASE_COMMIT_$(RELEASE) and RELEASE_DEF_SHA256_$(RELEASE) in release.mk hold its release commit and the SHA-256 of its final DEF)
else ifeq ($(RELEASE_DEF_SHA256_$(RELEASE)),)
$(error release $(RELEASE) can be rebuilt only once RELEASE_DEF_SHA256_$(RELEASE) in release.mk holds the SHA-256 of its final DEF)
else
RELEASE_TREE := $(RELEASES)/$(RELEASE)
endif

# The release's own make, with none of this make's variables, so that it runs exactly as on its commit, and with
# the level of a release that this tree's make builds as one of two. Make exports RELEASE and LEVEL from its
# command line, and the commit of release 3.0 would read RELEASE=3.0 as a release still unrecorded, so both are
# removed. The release's make only prints its commands under make -n, which runs every line that calls make.
RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u RELEASE -u LEVEL $(MAKE) \
	$(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) -C $(RELEASE_TREE) \
	$(if $(RELEASE_LEVEL_$(RELEASE)),LEVEL=$(RELEASE_LEVEL_$(RELEASE)))

# A worktree of release R's commit, with its layout rebuilt and checked against the released final DEF
.PHONY: release-tree release-layout
release-tree:
	test -n "$(RELEASE_TREE)" || { echo "release-tree: give RELEASE=$(RELEASE_NAMES)"; exit 1; }
	git cat-file -e $(RELEASE_COMMIT_$(RELEASE))^{commit} 2>/dev/null || \
		{ echo "release-tree: commit $(RELEASE_COMMIT_$(RELEASE)) of release $(RELEASE) is not in this clone's history; clone with full history"; exit 1; }
	if [ "$$(git -C $(RELEASE_TREE) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_COMMIT_$(RELEASE))" ] || \
		[ -n "$$(git -C $(RELEASE_TREE) status --porcelain --untracked-files=no 2>/dev/null)" ]; then \
		rm -rf $(RELEASE_TREE); git worktree prune; mkdir -p $(RELEASES); \
		git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE)) || exit 1; \
	fi
	echo "release-tree: release $(RELEASE) at commit $$(git -C $(RELEASE_TREE) rev-parse HEAD) in $(RELEASE_TREE)"

release-layout: release-tree
	$(RELEASE_MAKE) $(RELEASE_GOAL_$(RELEASE))
	echo "$(RELEASE_DEF_SHA256_$(RELEASE))  $(RELEASE_TREE)/$(RELEASE_DEF_$(RELEASE))" | sha256sum --check - || \
		{ echo "release-layout: the rebuilt release $(RELEASE) DEF differs from the release's"; exit 1; }

# The committed abstract of release 1.2 must be the one that its commit writes
.PHONY: views-reference
views-reference: release-layout
	$(RELEASE_MAKE) views
	test "$(RELEASE)" = 1.2 || { echo "views-reference: the committed abstract is release 1.2's"; exit 1; }
	diff <(grep -v '^#' views/release_1_2/$(TOP).lef) <(grep -v '^#' $(RELEASE_TREE)/build/views/$(TOP).lef) || \
		{ echo "views-reference: views/release_1_2/$(TOP).lef differs from release 1.2's abstract"; exit 1; }
	echo "views-reference: views/release_1_2/$(TOP).lef is release 1.2's abstract"

# RTL and design file of the latest three-pipeline release from its commit, and a copy with one operator changed,
# for the proof that this tree's three-pipeline RTL equals that release's
PROOF_RELEASE := 2.1.2
RELEASE_RTL := $(BUILD)/release-rtl
$(RELEASE_RTL)/release_proof/design.json: release.mk
	git cat-file -e $(RELEASE_COMMIT_$(PROOF_RELEASE))^{commit} 2>/dev/null || \
		{ echo "release-rtl: commit '$(RELEASE_COMMIT_$(PROOF_RELEASE))' of release $(PROOF_RELEASE) is not in this clone's history; clone with full history"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(RELEASE_COMMIT_$(PROOF_RELEASE)) design.json rtl | tar -x -C $(@D)
	echo "release-rtl: release $(PROOF_RELEASE)'s RTL from commit $(RELEASE_COMMIT_$(PROOF_RELEASE)) in $(@D)"

# desc_ready takes an OR in place of the AND of the descriptor unit's ready and the released core reset
$(RELEASE_RTL)/release_proof_damaged/design.json: $(RELEASE_RTL)/release_proof/design.json release.mk
	rm -rf $(@D) && cp -r $(<D) $(@D)
	python3 -c 'import pathlib, sys; path = pathlib.Path(sys.argv[1]); text = path.read_text(); \
		old = "assign desc_ready = descriptor_ready & ~core_reset;"; \
		text.count(old) == 1 or sys.exit(f"release-rtl: no single line {old} in {path}"); \
		path.write_text(text.replace(old, old.replace(" & ", " | ")))' $(@D)/rtl/tuxford_sru.sv
	! diff -q $(<D)/rtl/tuxford_sru.sv $(@D)/rtl/tuxford_sru.sv > /dev/null
	echo "release-rtl: $(@D) has one operator of desc_ready changed"
