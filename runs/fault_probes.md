# fault_probes: replay reads and r-t writes at the top level

## Cause and fix

Two one-line faults passed every top-level case on 0fb7b5f. Neither
changes a frame that the cases compared, so both needed a new check rather
than a new stimulus alone.

The first negates the grant in the SRAM controller's count of replay words
left (`sf_sram_ctrl.sv` line 281). The count then falls in cycles without a
replay read, wraps below zero and keeps the reads going past the end of the
snapshot until the replay stops. The replay engine counts its own words from
header word 4, so every replayed frame, `COMPARED` and `MISMATCHES` stay
right, and the extra words are drained from the FIFO. The memory model of
the testbench now records every read command at the SRAM pins, and each
replayed capture must be read exactly as interface 12.4 now states: the
four header words, then the memory words of the capture words that header
word 4 counts, once each in address order, and nothing else until the next
capture or replay start. A replay that underruns (`snapshot_overflow`) may
read only a first part.

The second deletes the register port's r-t write strobe (`sf_register_port.sv`
line 427). No case wrote an r-t entry, because the tables come from the
files in `tables/`. `configure_state` now writes, in each station, the r-t
entry used by most track hits after `RUN = 1`, moved by 32 (1 mm), and the
model with the written tables answers those frames. The testbench also
builds one model for each group of writes with that group left out, and
fails the case when a group changes no frame, so a write that cannot show
at the outputs is reported instead of passing silently. The writes take
three more host requests, so the configure state now lasts 2,500
crossings instead of 2,200.

Both faults are rows of `tests/cases/fault_probes.tsv`, which
`make probes` (`scripts/mutate.py probe`) plants in copies of the design.

## Results

Lines from the logs of `make probes` on the present checkout:

    baseline passes    66s  tb/top/run.sh configure_state
    baseline passes    65s  tb/top/run.sh snapshot_seeds
    P1 caught      78s  rtl/snapshot/sf_sram_ctrl.sv:281 negate-condition
    P2 caught      70s  rtl/core/sf_register_port.sv:427 delete-statement
    mutants: 2 caught, 0 escaped, 0 lines gone, 0 equivalent

    replay of capture 1: read 320 of memory word 00140 at 157169531 ps, beyond the snapshot
    replay of capture 1: 831 memory reads, the header and 632 capture words span 320, 511 out of order or beyond
    written tables: 1 frames differ without the station 0 r-t writes
    written tables: 10 frames differ without the station 1 r-t writes
    written tables: 3 frames differ without the station 2 r-t writes
    frames compared 4460, mismatched 11, missing 0, clock lane errors 0, first bits 14584 to 14584 ps into their crossings

The table below gives each fault against the testbench of 0fb7b5f and the
present one.

| Fault | Case | Testbench of 0fb7b5f | Present testbench |
|---|---|---|---|
| replay count falls without a grant | `snapshot_seeds` | pass, 0 mismatched | FAIL, 831 reads of 320 in the first replay, 511 beyond |
| r-t write strobe removed | `configure_state` | pass, 0 mismatched | FAIL, 11 frames mismatched |

`TB_INJECT=tables:0`, which leaves every model's tables as loaded, fails
`configure_state` with each of the five groups reported as changing no
frame. Without a fault the 25 cases of `TOP_CASES` and `counter_readback`
pass, and the three replays of `snapshot_seeds` and `snapshot_overflow`
read 320, 9 and 1,485 memory words (the last a first part of 4,259).

## Not checked

Only station 1's r-t entry changes more than three frames. The r-t write
reaches all four thread copies of a station, but no check makes sure that
the changed frames fall on every thread. Host memory reads during a replay
are allowed by the interface but no case makes them, and the check fails a
case that does, because the reads at the pins could not be told apart. The
tube map, fit inverse and root tables are still written by no top-level
case (README item 24).
