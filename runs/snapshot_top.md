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
