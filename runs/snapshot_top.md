# snapshot_top: capture and replay at the top level

## Cause and fix

The top-level testbench had no memory on the SRAM pins, so no case captured
or replayed. It now models the two pipelined devices and checks every
capture of a case against the stimulus and the model: the header, the seed
words by capture crossing, every word, and `COMPARED` against the model's
own replay. Three cases were added, and each failed on the RTL before its
fix.

`snapshot_seeds` stopped in its first replay on the finder's assertion,
because the capture took the seeds of capture crossings Z0 - 4 to last - 4.
Its seed window followed the seed tap, where a word arrives `CAPTURE_C`
crossings after its capture crossing, so the four seeds before Z0 were
recorded although the header occupancy already holds their threads. The
window of each capture crossing is now delayed to meet its seeds (5bd53ce).
The model had dropped the seeds of the last four crossings, which the seed
manager sees after the end of capture, and now writes them as the RTL does.

`snapshot_restart` showed a 5000-crossing capture that ended at the stop
crossing of the capture before it, and later stops and `RUN = 0` ignored,
because the pending stop was never cleared. Every capture now starts with
none pending (81b2167).

`snapshot_overflow` showed an overflowed snapshot compared by its replay.
The replay now skips the comparison when header word 3 carries the overflow
bit (4544783).

## Results

The lines below are from the logs of the three cases.

    [161912500] %Error: sf_finder.sv:114: Assertion failed in top.boulia_sf_top.g_station[0].g_pair[0].finders.g_thread[0].finder: sf_finder: start 24 cycles after the previous one
    capture at 040000: last crossing fd4, expected 54c (crossing 9952)
    capture at 040000: 4921 words, model 6857, 1939 differ
    host: read COMPARED after the replay of capture 1: seq 11, crossings 12685 to 12777, OK 000000d1, expected compared through replay of capture 1 = 0 FAIL

The table below gives each case before and after its fix.

| Case | Before | After |
|---|---|---|
| `snapshot_seeds` (383c662) | stopped by the finder's assertion in the replay | pass, 4 captures equal to the model, `COMPARED` 63, `MISMATCHES` 0 |
| `snapshot_restart` (5bd53ce) | 14 failures, `SNAPSHOT_STATUS` 0x04, 0x05, start refused busy | pass, 0x04, 0x0C, 0x04, 0x24, 4 captures equal to the model |
| `snapshot_overflow` (81b2167) | `COMPARED` 209 | pass, `COMPARED` 0, `MISMATCHES` 0 |

With the fixes the 16 cases of `TOP_CASES` pass in 1 min 51 s with two
jobs, of which the three new cases take 17 s. The snapshot unit testbench
passes 44 checks and the model 869.

## Not checked

The replay of the loaded part of `snapshot_overflow` underruns
(`SNAPSHOT_STATUS` bit 6), so that case starts with 800 crossings of light
traffic, and its replay compares only those candidates before the fix. No
top-level case resets the core or SRAM domain during a capture, which only
the snapshot unit testbench does. No case was timed to make an abort arrive
in phase 1 of a crossing, and the one abort of `snapshot_restart` matches
the model with the fix. The area of the changes
was not synthesized.

## Aborts in the last crossing, resets, the memory limit and bus turnaround

`RUN = 0` in phase 1 of the last counted crossing met the end of the count a
cycle later, and the count won, so the snapshot claimed every crossing and
held one less. The abort now wins whenever one is pending (1a99f1d). The
snapshot unit testbench aborts captures of 3 crossings at L = 41 in either
phase of crossing 0x013.

The model wrote the seeds of the last four crossings and header words 3 and
4 when the last crossing ended, so a core reset in the next four crossings
could not drop them, and a core reset during a capture gave the aborted
status. The RTL leaves words 3 and 4 as written at Z1 and clears
`SNAPSHOT_STATUS`, as the documents say. The model now waits for those
seeds and is cut by a core or SRAM reset before it writes words 3 and 4
(e535a59). The new case `snapshot_reset` resets the core 200 crossings
after Z1, resets it in crossing 2 of a seed tail, and resets the SRAM
domain during a third capture.

A capture ended by the memory limit on the words already written, while up
to 508 queued groups still had to be written. At the worst input of
specification 10.2 it ran about 1500 words past its area, over its header
and its first words. The limit now counts every group taken into the queue
(d322f6d).

The top-level SRAM check compared drives only at pin edges, so a write one
idle cycle after a read, whose data meets the devices' read data for 2.6 ns
after the next edge, was never flagged. The check now follows the drive
intervals of both sides (a8d6aea).

The lines below are from the runs before and after the fixes.

    FAIL RUN = 0 in phase 1 of the last counted crossing aborts, SNAPSHOT_STATUS 0x24 SNAPSHOT_STATUS 0c, header word 3 f30001012
    memory limit: SNAPSHOT_STATUS 14, 1502 words, header word 4 f400005de, 12 header writes, 748 memory words written more than once, 2156472 drops
    memory limit: SNAPSHOT_STATUS 14, 2096901 words, header word 4 f401fff05, 8 header writes, 0 memory words written more than once, 2154657 drops
    capture at 040000: header word 3 f30000000, model f300012a0
    capture at 040000: 112 words written after the header, model 119, 119 before crossing 5008, 0 differ, 0 written beyond
    snapshot memory: 46 overlaps of board and SRAM drive, 0 writes without data

The table below gives each check before and after its fix.

| Check | Before | After |
|---|---|---|
| Snapshot unit testbench | 47 passed, 2 failed (abort in phase 1), then 52 passed, 3 failed (memory limit) | 55 passed |
| `snapshot_reset` on the old model | 3 failures: words 3 and 4 of both core resets, SRAM reset not modelled | pass |
| Model tests | 895 passed, 6 failed on the old model | 901 passed |
| Turnaround cut to one cycle, capture during replay (scratch copy) | old check: 0 overlaps | 46 overlaps, 0 with the real turnaround |

With the fixes the 21 cases of `TOP_CASES` pass in 1 min 15 s with two
jobs, `snapshot_reset` in 3.0 s, and `scripts/lint.sh` is clean.

## Not checked

No top-level case reads or writes the memory over Ethernet, because the top
level ties the host memory port off, and no case starts a capture during a
replay, so the turnaround is exercised only on the scratch copy and in the
unit testbench, whose own SRAM model still checks drives at edges only. A
reset between crossing last + 4 and the board's write of words 3 and 4 is
not modelled, and `snapshot_reset` keeps its tail reset in the four tail
crossings. The tail reset lands in its window because the Ethernet timing
of the testbench is fixed, and the case fails if it moves out. The capture
encoder passes at most two words a cycle, 160 million a second, below the
168 million of the bus, so a burst waits in its queue, which is full after
614 crossings at the worst input. The end by the memory limit is not
modelled. The changes were not synthesized.
