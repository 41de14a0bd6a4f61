# Core clock after the log changes: the bus engine's stop gate

`make seeds` and `make golden-seeds` ran on a scratch merge (7bf5e94) of the joint log clear, the
merge's shorter take path (overwrite count a cycle late), the host charged by mem cycles and the
invariant assertions, four seeds of each image side by side on a machine shared with simulations. The
merge's take path, which missed seed 1 in the release run of f8a3db4, was on no seed's worst list.
Seed 3 of the field upgrade missed the core clock at 72.71 MHz in the bus engine of port 1:

```
 0.40  exec_index[2]                      clk-to-q
 2.17  route into the loop compares       bad_loop: exec_index - last_loop_index <= loop_body
 3.41  carry chains and muxes             stop_now
 1.87  route                              issue_full and the request register enables
 3.62  route                              issue_address CE, one of about a hundred enables
13.75  ns in all, 7.66 ns of it routing
```

`stop_now` gated the load of every request register (`issue_op`, `issue_id`, `issue_length`,
`issue_address`, `issue_seed` and the repair counts) as well as `issue_full`. Those registers are read
only while `issue_full` is set (by the sender and the scoreboard at `issue_fire`, and by nothing else),
and they load only while `issue_full` is clear, so a load in the cycle of a stop is never seen. In
3a24b64 they load without the stop, and `stop_now` only clears `issue_full`, which keeps the request
that a stop drops exactly as before. The engine unit bench (21 cases) and the top-level tests `smoke`,
`script_error_stops`, `nested_loop_stop`, `loop_stop_pointer`, `repair_failed_stop`,
`loop_stop_repair_failed`, `repair_cut_limit` and `write_repair` passed at 3a24b64.

| Clock (MHz) | Image | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (75), 7bf5e94 | upgrade | 82.77 | 80.84 | 72.71, missed | 77.29 |
| core (75), with 3a24b64 | upgrade | 82.11 | 81.97 | 76.64 | 84.75 |
| mem (133.33), 7bf5e94 | upgrade | 149.16 | 138.64 | 148.65 | 155.01 |
| mem (133.33), with 3a24b64 | upgrade | 147.49 | 147.28 | 143.35 | 145.43 |
| core (75), 7bf5e94 | golden | 75.04 | 78.30 | 81.01 | 83.19 |
| core (75), with 3a24b64 | golden | 77.65 | 81.59 | 90.54 | 85.49 |
| mem (133.33), 7bf5e94 | golden | 144.34 | 145.77 | 133.74 | 149.81 |
| mem (133.33), with 3a24b64 | golden | 136.72 | 149.52 | 165.56 | 159.16 |

With the engine change every seed of both images met every timed clock with no hold violation. These
scratch merges are not commits of main, and the figures of record are those of the release run. The
golden build's core clock on its committed seed was 75.04 MHz at 7bf5e94, 0.05 % above its target, and
77.65 MHz with the engine change alone, so its margin there moves with placement more than with logic.
