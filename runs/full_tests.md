# Detection, false-flag and worst-case memory runs

These runs were made through the card's pins with the SoC model on all four ports, each transmit
clock wandering by 200 ppm, in Verilator 5.046 with `LENGTH=100`. The RTL is main's as of commit
2a18a84, unchanged. The bench is that of commit b4aa5e6, except the third false-flag shard and the short
runs, whose commits are named below. The host carried a load average of about 22 on 15 cores, and the
bench ran at 9.2 to 11.6 simulated microseconds per wall second.

| Test | Commit | Result | Figures | Wall time |
|---|---|---|---|---|
| detection | b4aa5e6 | failed | 14,520 faults, 14,520 reported (100.000 %), 40 unexpected TIMEOUT records, 60 predicted REPAIR_FAILED records missing | 4,351 s for 35 ms |
| false_flags_shard1 | b4aa5e6 | failed, bench fault | 1,212,000 clean completions, 0 false flags | 3,414 s for 24 ms |
| false_flags_shard2 | b4aa5e6 | failed, bench fault | 1,212,000 clean completions, 0 false flags | 3,403 s for 24 ms |
| false_flags_shard3 | b301922 | passed | 1,212,000 clean completions, 0 false flags | 2,516 s for 24 ms |
| memory_worst | b4aa5e6 | passed | 248.8 MB/s of 373 MB/s, 21.57 M judged completions/s a port, 59,130 storm records dropped and counted | 3,417 s for 37 ms |
| detection_short | b301922 | passed | 719 faults, all reported, 0 false flags in 25,306 clean completions | 191 s |
| false_flags_short | b301922 | passed | 36,000 clean completions, 0 false flags | 143 s |
| memory_worst_short | b301922 | failed | 10.62 M judged completions/s a port against 20 M, a bench fault | 223 s |
| memory_worst_short | 76a0362 | passed | 22.10 to 22.13 M judged completions/s a port, 177.9 MB/s | 197 s |

## Detection

Every fault kind that the SoC model makes was injected at 3e-3 per chance, and clock losses at one
per millisecond of link-up time. Each port ran 131,700 requests of the detection script (4-byte and
64-byte reads and 4-byte writes). Every injected fault was reported, and no fault was hidden by a
retrain, because the model keeps its random faults clear of a coming clock loss.

```
[tb_top] fault                         injected  reported    missed   retrain   score %
[tb_top] FAULT_SAME_ID_REORDER             1504      1504         0         0   100.000
[tb_top] FAULT_DUPLICATE                   1529      1529         0         0   100.000
[tb_top] FAULT_DROP                        1445      1445         0         0   100.000
[tb_top] FAULT_LATE                        1519      1519         0         0   100.000
[tb_top] FAULT_CRC_REQUEST_FRAME           1632      1632         0         0   100.000
[tb_top] FAULT_CRC_COMPLETION_FRAME         310       310         0         0   100.000
[tb_top] FAULT_HEADER_BIT                   328       328         0         0   100.000
[tb_top] FAULT_CLOCK_LOSS                    72        72         0         0   100.000
[tb_top] FAULT_BAD_STATUS                  1493      1493         0         0   100.000
[tb_top] FAULT_DATA_CORRUPT                1583      1583         0         0   100.000
[tb_top] FAULT_SPLIT_GAP                   1488      1488         0         0   100.000
[tb_top] FAULT_UNEXPECTED_TAG              1617      1617         0         0   100.000
[tb_top] detection 100.000 % (14520 of 14520, 0 hidden), 40 false flags in 511360 clean completions
```

The run failed on its comparison with the reference judge, in eight events over the four ports. In
each, five writes issued two cycles apart gave a TIMEOUT that the reference did not predict, and no
record names a fault behind them, so the score counts them as false flags (78 per million clean
completions). The reference also predicted 60 REPAIR_FAILED records, 12 to 16 a port, that the card
never gave. Each group lies in a different epoch, so after a retrain. The card was wrong, as the next
section shows.

```
[judge_reference] unexpected record port 0 CLASS_TIMEOUT tag 111 gen 0 id 4 epoch 4 offset 0 t 247183 a 000c0000 b 00000ea6
[judge_reference] missing record port 0 CLASS_REPAIR_FAILED secondary tag 157 gen 14 id 6 epoch 11 offset 0 t 640772 a 00000000 b 00000000 (third repair failed)
[judge_reference] port 0: CLASS_TIMEOUT count 1631, expected 1616
[judge_reference] port 0: CLASS_REPAIR_FAILED count 0, expected 16
```

Faults stop when the traffic ends, so that a clock loss cannot land while the counters are read.
Trace is off in this test, as in the other clock-loss tests, because a piece lost at a clock loss
shifts the trace sample.

## Disagreement after retrains

The card lost one request credit at some retrains. `link_control` keeps an `in_message` flag so that
only the first word of a request message is checked against the credits and counted in `sent`. A link
loss in the middle of a message left the flag set, while the request sender dropped the rest of the
message. The first request of the next epoch was then taken as the tail of the old one and was never
counted, although the SoC returned its credit. From then on `returned` ran one ahead of `sent`, and as
soon as every credit had come back `sent - returned` was 0xFFFF and no request could leave. The port
stalled with one request in the sender's word builder and four in its queue, until the next clock loss.
Those five writes timed out with no fault behind them, and the reference, which learns of a request
only when the SoC receives it, had no entry for them. The specification's credit section already says
that the count restarts at 0 with each epoch, so the card was wrong. The flag is now cleared while the
link is down (882134f), and the section states the rule.

The stall was traced with a temporary probe of the testbench (not committed) in `detection_short` at 10
clock losses per millisecond, seed 1, where port 0 issued 0xC0000 to 0xC0004 at cycles 75,694 to 75,702
and the SoC never received them:

```
probe state now 71000 up 0 sent 351 returned 295 pool 128 in_message 1 fifo_ready 1 valid 0 ready 1 queue 0 active 0
probe state now 74500 up 1 sent 944 returned 945 pool 128 in_message 0 fifo_ready 1 valid 0 ready 0 queue 0 active 0
probe state now 76000 up 1 sent 944 returned 945 pool 128 in_message 0 fifo_ready 1 valid 1 ready 0 queue 4 active 1
```

`retrain_cut_message` makes the case directly. It cuts a stream of 4-byte writes with a clock loss until
one lands inside a message (the testbench counts these at `link_down_pulse`), then pauses the script
for 3,000 cycles so that every credit comes back, and issues 64 more writes.

| Run | Commit | Result | Figures | Wall time |
|---|---|---|---|---|
| retrain_cut_message | 154436f, RTL of 262d331 | failed | 1 clock loss, 1 message cut, 5 TIMEOUT on 0xC1000 to 0xC1004, port 0 never finished | 187 s |
| retrain_cut_message | 882134f | passed | 1 clock loss, 1 message cut, 0 TIMEOUT, 64 RETRAIN | 77 s |
| detection, `LENGTH=20` | 262d331 | failed | 18 clock losses, 2,410 of 2,410 faults reported, 11 false flags in 91,925 clean completions, 8 differences on port 0 and 6 on port 2 | 606 s |
| detection, `LENGTH=20` | 882134f | failed, fault floor only | 16 clock losses, 2,839 of 2,839 faults reported, 0 false flags in 106,268 clean completions, no difference from the reference | 693 s |

The shortened detection runs fail on the full run's floor of 10,000 injected faults, as any run below
full length does. Before the fix the stall also caught repairs, and the card gave REPAIR_FAILED records
that the reference did not predict, because each attempt timed out without reaching the SoC:

```
[judge_reference] unexpected record port 0 CLASS_TIMEOUT           tag 97 gen 6 id 6 epoch 6 offset 0 t 138787 a 000c0052 b 00000ea6
[judge_reference] unexpected record port 0 CLASS_REPAIR_FAILED secondary tag 97 gen 6 id 6 epoch 6 offset 0 t 141788 a 000c0052 b 00000000
```

The full-length run showed the opposite, REPAIR_FAILED records that the reference predicted and the card
did not give. That direction was not reproduced in the shortened runs, and how the stall produced it
was not worked out. The full-length run has not been repeated on 882134f.

At 10 clock losses per millisecond the fixed card still differed from the reference on port 1, where
copies of an earlier epoch landed after their tags had left quarantine and been issued again. The card
gave a primary STALE_EPOCH with the new request's ID, as the specification's decision order requires,
and the reference predicted a secondary one because it applies an issue only when the SoC receives
the request. The reference now accepts either once the tag's quarantine has ended, and the
specification's quarantine section says so. `detection_retrains` (full set) runs this stress.

| Run | Commit | Result | Figures |
|---|---|---|---|
| detection_short at 10 losses/ms (probe) | 262d331 | failed | 35 clock losses, 24 false flags in 22,710 clean completions, differences on ports 0, 1 and 3 |
| detection_short at 10 losses/ms (probe) | 882134f | failed | 37 clock losses, 19 false flags in 24,426 clean completions, STALE_EPOCH differences on port 1 only |
| detection_short at 20 losses/ms (probe) | 882134f | failed | STALE_EPOCH differences on ports 1 to 3, 2 REPAIR_FAILED on port 2 (epoch 15) that the reference did not predict |
| detection_retrains | 1652181 | passed | 37 clock losses, 355 of 355 faults reported, 0 false flags in 24,426 clean completions, no difference from the reference |

`tests/run --ci` on the tree of 1652181 (before `detection_retrains` was kept to the short form) passed
all 61 of its runs, `retrain_cut_message` included. The check that a clock loss cut a message has not
been seen to fail.

The two unpredicted REPAIR_FAILED records at 20 losses per millisecond were not traced. A repair that
is issued just before a link-down and never reaches the SoC is retired by RETRAIN and counted as an
attempt by the card, which the reference cannot see, and that is the likely cause but not a shown one.

## False flags

The false-flag run is sharded. Three full-length runs of the same script, each with its own SoC seeds
(shard N adds 100,000 N to every port's seed), ran side by side, and `tests/cases/sum_shards.py` sums
their summary lines. The script fails on a missing, failed or unparsed shard and on a total below
3,000,000 clean completions. Each shard issues 303,000 4-byte reads a port at 22.19 M judged
completions/s.

Shards 1 and 2 reported 1,212,000 clean completions each with no false flag, but both failed on a bench
check that required every fault kind to be injected. That check belongs to the detection run only and
was moved there in commit b301922. Shard 3 was then run on that commit.

```
false_flags_shard1          1,212,000      0
false_flags_shard2          1,212,000      0
false_flags_shard3          1,212,000      0
total                       3,636,000      0
0.000 false flags per million clean completions
FAIL false_flags_shard1: did not pass
FAIL false_flags_shard2: did not pass
```

The three shards together gave 3,636,000 clean completions with no false flag, but the sum fails
because two of its shards failed. A passing sum needs the three shards run again on commit b301922 or
later.

## Worst-case memory traffic

Each port ran a script of 2,122 descriptors written out in full from SDRAM, 48 4-byte reads each, the
densest that the specification allows at 15 MB/s of fetch. The host read the log ring through the
bridge in 4 KB blocks for the whole run, and every read of port 3 returned one corrupted word, so
that its MISCOMPARE records outran the log client's cap.

```
[tb_top] fetch 0: 14.39 MB/s
[tb_top] log: 160.88 MB/s
[tb_top] host: 30.38 MB/s
[tb_top] all clients 248.8 MB/s against 373 MB/s, host read 35 ring blocks of 4 KB
[tb_top] port 0: 21.57 M judged completions/s
[tb_top] port 0: 0 error and 1591 trace records made, 1591 in the ring, 0 dropped, 5.39 MB/s of log
[tb_top] port 3: 101808 error and 0 trace records made, 42678 in the ring, 59130 dropped, 144.70 MB/s of log
PASS memory_worst
```

Each port issued 101,808 reads. The three clean ports lost no record, and on port 3 every record made
is in the ring or in LOG_DROPPED.

The short run first gave 10.62 M judged completions/s a port. The rate was taken from the start write
to the status poll that saw the ports idle, and that poll waited behind the host's ring reads (4 KB,
about 70 us each), which doubled the time of a 140 us run. Commit 76a0362 takes each port's rate from
its first to its last completion as the SoC model sent them, and the short run then gave 22.10 M/s.
The full run predates that fix, so its 21.57 M/s is measured over the longer time. The MB/s figures
still divide the bytes between two register reads by that longer time, which understates them by up to
half in the short run and by about 2 % in the full one.

## Checks seen to fail

| Check | Bad input | Failure seen |
|---|---|---|
| every fault kind injected | the clean false-flag shards (b4aa5e6) | "no FAULT_... injected" for all twelve |
| each port at 20 M completions/s | the rate taken over the lagging status poll (b301922) | 10.62 M/s on every port |
| sum_shards.py | missing logs, a garbled count, a failed shard, 4 flags in 3.6 M | each gives FAIL and status 1 |

Four faults were planted in a copy of the RTL (commit b301922 bench, `RTL_DIR`) and the three short runs
were made on it: BAD_STATUS never given, the seed of every piece at word address 0x200A5 inverted in
its lowest bit, the record FIFO's losses left out of LOG_DROPPED, and REG_MEM_BYTES read four times
too large.

| Check | Failure seen |
|---|---|
| detection below 99.9 % | 595 of 650, 91.538 %, each BAD_STATUS miss printed |
| false flags per shard | 564 false flags in 36,000 clean completions |
| total within 373 MB/s | 711.6 MB/s |
| every record in the ring or a drop count | port 3: 3,024 records made, 1,742 in the ring and 0 dropped |
| storm reaches its log cap | "the storm on port 3 never reached its log cap" |

## Not shown

The detection run met 99.9 % but did not pass, because of its differences from the reference, and it
has not been repeated at full length since the credit fix. No passing sum of the false-flag shards exists yet. The full memory_worst run was not repeated after the
rate fix. The checks that fetch covers every descriptor, that the clean ports drop nothing and that
the merge voids no record were not seen to fail. The host read the ring at 30.4 MB/s in the full run,
half the bridge's 60 MB/s, and what limits it was not looked into.

## Runs on the merged design

After every unit's changes of this round were merged, the full-length set was run again with
`LENGTH=100` beside the place-and-route runs, on the bench and RTL of commit 1a95db5 (the RTL of
7e79fb1). The later commits change the register file's address copies, the memory reset registers
and the lane aligner's adders, none of which changes a verdict or a rate in these tests, and were
not rerun.

| Test | Result | Figures |
|---|---|---|
| credit_pool_rate | passed | 22.14 M requests/s against a line rate of 22.2 M/s, pool peak 8 |
| full_rate_reads | passed | 22.11 M judged completions/s on each port |
| memory_budget | passed | 22.3 MB/s of 373 MB/s, 22.11 M judged completions/s a port |
| false_flags_shard1 to 3 | passed | 3,636,000 clean completions, 0 false flags, summed by `tests/cases/sum_shards.py` |
| memory_worst | passed | 22.22 M judged completions/s on every port from streamed 48-request descriptors, 283.8 of 373 MB/s (fetch 14.38 MB/s a port, log 195.90, host 30.37), no record lost on ports 0 to 2, port 3's storm of 101,808 error records with 53,023 in the ring and 48,785 counted as dropped |

```
shard                           clean  flags
false_flags_shard1          1,212,000      0
false_flags_shard2          1,212,000      0
false_flags_shard3          1,212,000      0
total                       3,636,000      0
0.000 false flags per million clean completions
```

After the credit fix in link_control and the reference's STALE_EPOCH rule (commit 5c525f4), the
full-length `detection` run was made again on that commit. Every injected fault was reported and no
false flag was raised, but the test still fails its comparison with the reference: in 42 places over
the four ports the reference predicts a secondary REPAIR_FAILED record (third repair failed) that the
card does not give, each after a retrain, and the card gives no REPAIR_FAILED record at all in the run. Which side is wrong has not been found.

```
[tb_top] detection 100.000 % (13900 of 13900, 0 hidden), 0 false flags in 511336 clean completions
[judge_reference] missing record port 0 CLASS_REPAIR_FAILED secondary tag 235 gen 11 id 6 epoch 10 offset 0 t 554330 a 00000000 b 00000000 (third repair failed)
[tb_top] ERROR port 0: 11 differences from the reference model
```

| Fault kind | Injected | Reported |
|---|---|---|
| same-ID reorder | 1,460 | 1,460 |
| duplicate | 1,495 | 1,495 |
| drop | 1,491 | 1,491 |
| late | 1,440 | 1,440 |
| CRC of a request frame | 1,552 | 1,552 |
| CRC of a completion frame | 316 | 316 |
| header bit | 303 | 303 |
| clock loss | 74 | 74 |
| bad status | 1,380 | 1,380 |
| wrong data | 1,481 | 1,481 |
| split gap | 1,391 | 1,391 |
| unexpected tag | 1,517 | 1,517 |
