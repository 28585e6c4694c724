# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_CASES := tests/cases
MODEL_CHECK := python3 $(MODEL_SOURCE)/check_model.py --build $(MODEL_BUILD) --threads 4 --timeout 300

.PHONY: model model-msgs model-pipe model-faults

model: model-msgs model-pipe model-faults

# Two ways let a format miss meet the replacement choice, one way gives capacity misses.
model-msgs:
	$(MODEL_CHECK) --name dtc_msgs $(MODEL_SOURCE)/dtc_msgs.m
	$(MODEL_CHECK) --name dtc_msgs_1way $(MODEL_SOURCE)/dtc_msgs.m --const WAYS=1

model-pipe:
	$(MODEL_CHECK) --name dtc_pipe $(MODEL_SOURCE)/dtc_pipe.m
	$(MODEL_CHECK) --name dtc_pipe_1way $(MODEL_SOURCE)/dtc_pipe.m --const WAYS=1

# Each planted fault must end in its own counterexample.
model-faults:
	$(MODEL_CHECK) --name fill_bypass_hazard $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_fill_bypass_hazard.patch --expect-error "data:"
	$(MODEL_CHECK) --name early_wr_done $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_early_wr_done.patch --expect-error "flush:"
	$(MODEL_CHECK) --name unlocked_merge $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_unlocked_merge.patch --expect-error "order:"
	$(MODEL_CHECK) --name early_flush_done $(MODEL_SOURCE)/dtc_msgs.m \
	    --patch $(MODEL_CASES)/murphi_early_flush_done.patch --expect-error "flush:"
	$(MODEL_CHECK) --name late_dirty $(MODEL_SOURCE)/dtc_pipe.m \
	    --patch $(MODEL_CASES)/murphi_late_dirty.patch --expect-error "data:"
	$(MODEL_CHECK) --name hit_under_miss $(MODEL_SOURCE)/dtc_pipe.m \
	    --patch $(MODEL_CASES)/murphi_hit_under_miss.patch --expect-error "order:"
