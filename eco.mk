# Late changes on a copy of the sources

ECO = $(BUILD)/eco
ECO_REVISIONS = a b ab
eco_patches_a = eco/change_a.patch eco/change_a_tb.patch
eco_patches_b = eco/change_b.patch eco/change_b_tb.patch
eco_patches_ab = $(eco_patches_a) $(eco_patches_b)

.PHONY: eco-sources eco-bench

# The port runs of the revision: the base's and the test of change A
ECO_PORT_RUNS = workload uncorrectable long_frames small_frames burst skew marker_loss random_errors \
  reset rm_off tx_marker_frames lane_loss

# Copy the sources and apply a revision's patches in order
eco-sources: $(foreach r,$(ECO_REVISIONS),eco-sources-$(r))

eco-sources-%: FORCE
	@echo "eco: sources of revision $*"
	rm -rf $(ECO)/$*/src
	mkdir -p $(ECO)/$*/src
	cp -r rtl tb model models tests $(ECO)/$*/src/
	@for patch in $(eco_patches_$*); do \
	  [ -f $$patch ] || { echo "eco: FAIL: $$patch is missing"; exit 1; }; \
	  patch -s -d $(ECO)/$*/src -p1 < $$patch || { echo "eco: FAIL: $$patch does not apply"; exit 1; }; \
	done

# Run both testbenches on the revision with both changes
eco-bench: eco-sources-ab
	@echo "eco: testbenches of revision ab"
	cd $(ECO)/ab/src && BUILD_DIR=$(abspath $(ECO))/ab/vport tests/run_port_bench.sh $(ECO_PORT_RUNS)
	cd $(ECO)/ab/src && BUILD_DIR=$(abspath $(ECO))/ab/vtop tests/run_top_bench.sh
