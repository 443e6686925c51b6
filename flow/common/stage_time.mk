# Stage times
# A stage's recipe starts with stage_begin and ends with stage_end, which appends its name, start and end time (UTC)
# and wall time to build/stage_times.log. A stage that fails writes no line; its start stays in build/stage_times.
STAGE_TIME := flow/common/stage_time.sh
stage_begin = @$(STAGE_TIME) begin $(1)
stage_end = @$(STAGE_TIME) end $(1)
