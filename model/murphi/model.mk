# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_CASES := tests/cases
MODEL_CHECK := python3 $(MODEL_SOURCE)/check_model.py --build $(MODEL_BUILD) --threads 4 --timeout 900

# One thread keeps the search breadth-first, so a planted fault ends in the same
# shortest counterexample on every run.
MODEL_FAULT := python3 $(MODEL_SOURCE)/check_model.py --build $(MODEL_BUILD) --threads 1 --timeout 300

.PHONY: model model-msgs model-pipe model-faults

model: model-msgs model-pipe model-faults

# Two ways let a format miss meet the replacement choice, one way gives capacity misses.
# With two ways every region shares one L2 line. The one-way runs give one region a
# second line, which drops the symmetry of slices and regions but stays small.
# The lag runs let l2_wr_pending reach the L2 port late. Marking every eviction
# for a fill then must end in a counterexample.
model-msgs:
	$(MODEL_CHECK) --name dtc_msgs $(MODEL_SOURCE)/dtc_msgs.m
	$(MODEL_CHECK) --name dtc_msgs_1way $(MODEL_SOURCE)/dtc_msgs.m --const WAYS=1 --const L2_LINES=2
	$(MODEL_CHECK) --name dtc_msgs_lag $(MODEL_SOURCE)/dtc_msgs.m --const FLAG_LAG=1
	$(MODEL_CHECK) --name dtc_msgs_lag_1way $(MODEL_SOURCE)/dtc_msgs.m --const WAYS=1 --const L2_LINES=2 --const FLAG_LAG=1
	$(MODEL_FAULT) --name dtc_msgs_lag_window $(MODEL_SOURCE)/dtc_msgs.m --const FLAG_LAG=1 \
	    --patch $(MODEL_SOURCE)/mark_every_eviction.patch --expect-error "data: a fill reads its line"

model-pipe:
	$(MODEL_CHECK) --name dtc_pipe $(MODEL_SOURCE)/dtc_pipe.m
	$(MODEL_CHECK) --name dtc_pipe_1way $(MODEL_SOURCE)/dtc_pipe.m --const WAYS=1

# Each planted fault must end in its own counterexample.
model-faults:
	$(MODEL_FAULT) --name fill_bypass_hazard $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_fill_bypass_hazard.patch --expect-error "data: a fill reads its line"
	$(MODEL_FAULT) --name write_past_read $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_write_past_read.patch --expect-error "l2:"
	$(MODEL_FAULT) --name early_wr_done $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_early_wr_done.patch --expect-error "flush:"
	$(MODEL_FAULT) --name unlocked_merge $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_unlocked_merge.patch --expect-error "order:"
	$(MODEL_FAULT) --name early_flush_done $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_early_flush_done.patch --expect-error "flush:"
	$(MODEL_FAULT) --name late_dirty $(MODEL_SOURCE)/dtc_pipe.m \
	    --patch $(MODEL_CASES)/murphi_late_dirty.patch --expect-error "data:"
	$(MODEL_FAULT) --name hit_under_miss $(MODEL_SOURCE)/dtc_pipe.m \
	    --patch $(MODEL_CASES)/murphi_hit_under_miss.patch --expect-error "order:"
	$(MODEL_FAULT) --name late_hazard_count $(MODEL_SOURCE)/dtc_pipe.m \
	    --patch $(MODEL_CASES)/murphi_late_hazard_count.patch --expect-error "l2:"
	$(MODEL_FAULT) --name fill_ignores_pending $(MODEL_SOURCE)/dtc_pipe.m \
	    --patch $(MODEL_CASES)/murphi_fill_ignores_pending.patch --expect-error "data: fill read reaches the L2"
