# Full-length runs at the rated input

`make full` generated the nine full-length cases of `tests/full_cases.txt`
(about 86 ms of traffic each, 200,000 messages per partition at 3.70 M
messages/s) and ran them on commit 2964df4, the second-pass engine. All nine
fail the checker, for one cause: the engine takes 60 to 91 cycles per message
against the 24 that the rated input allows, so the op FIFO fills, the arbiter
stops reading, the RX FIFOs overflow, and the lost messages are declared as
gaps. The subscriber's book then follows the unit's and not the full feed's.

| case | partition | messages taken | lost | gaps | engine cycles per message | SRAM busy after the clear | stash peak | moves | insert stalls |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_churn | 0 | 67340 | 132660 | 360 | 74.1 | 15% | 0 | 10 | 0 |
| full_churn | 1 | 67340 | 132660 | 354 | 74.1 | 15% | 0 | 7 | 0 |
| full_amend | 0 | 69680 | 130320 | 380 | 70.2 | 14% | 0 | 2 | 0 |
| full_amend | 1 | 68870 | 131130 | 379 | 70.8 | 14% | 0 | 1 | 0 |
| full_build | 0 | 52515 | 126090 | 350 | 87.0 | 14% | 0 | 15 | 0 |
| full_build | 1 | 52425 | 125865 | 355 | 86.9 | 14% | 0 | 14 | 0 |
| full_hot_reprice | 0 | 70760 | 129240 | 399 | 67.6 | 13% | 0 | 0 | 0 |
| full_hot_reprice | 1 | 70805 | 129195 | 401 | 67.3 | 13% | 0 | 0 | 0 |
| full_churn_drift | 0 | 67385 | 132615 | 376 | 74.1 | 15% | 0 | 12 | 0 |
| full_churn_drift | 1 | 67655 | 132345 | 364 | 73.8 | 15% | 0 | 7 | 0 |
| full_churn_drift_jumbo | 0 | 66980 | 133020 | 377 | 74.2 | 15% | 0 | 14 | 0 |
| full_churn_drift_jumbo | 1 | 67340 | 132660 | 366 | 74.1 | 15% | 0 | 13 | 0 |
| full_fill_sequential | 0 | 58610 | 141390 | 385 | 91.2 | 15% | 0 | 78 | 0 |
| full_fill_sequential | 1 | 58655 | 141345 | 387 | 91.2 | 15% | 0 | 74 | 0 |
| full_fill_strided | 0 | 77150 | 122850 | 319 | 61.1 | 14% | 0 | 4 | 0 |
| full_fill_strided | 1 | 78005 | 121995 | 310 | 60.7 | 13% | 0 | 3 | 0 |
| full_fill_random | 0 | 58700 | 141300 | 387 | 91.2 | 15% | 0 | 71 | 0 |
| full_fill_random | 1 | 58700 | 141300 | 391 | 91.2 | 15% | 0 | 82 | 0 |

"Engine cycles per message" is the engine's busy counter divided by the
messages it took, so it includes the flush pops. "SRAM busy" is the
controller's busy counter after the table clear over all core cycles after
the clear, idle tail included, so it understates the occupancy during
traffic. It is low (13 to 15%) because the engine waits for every read
response before it issues the next step: the engine is latency-bound, not
bus-bound. Overlapping messages, as the architecture plans, is what the rate
needs; it is not built.

The fill cases could not reach 200,000 orders at the rated input for the same
reason (about 58,600 to 78,000 were taken). The fill to 200,000 orders with
sequential, strided and random IDs passes in the store unit test, which has
no rate limit (stash peak 11, 7 and 17, no stalls). DR8's slip at both frame
sizes could not be measured, because the output never runs at the input rate.
