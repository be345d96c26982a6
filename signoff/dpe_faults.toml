# Deliberate faults, each bringing back a hazard of the design review, which the bench must catch

# R1: head-block beat no longer bypasses the staging banks
[[fault]]
patch = "tests/faults/r1_no_head_bypass.patch"
fails = "bench"

# R2: a queue is affected only through its windows, not its reads or staged blocks
[[fault]]
patch = "tests/faults/r2_window_only_match.patch"
fails = "bench"

# R3: the walk starts before the output path has drained
[[fault]]
patch = "tests/faults/r3_walk_before_output_drain.patch"
fails = "bench"

# R4: the page cut ignores the ring base's page offset
[[fault]]
patch = "tests/faults/r4_page_cut_ignores_base.patch"
fails = "bench"

# R4: a window hit compares only the ring page's parity
[[fault]]
patch = "tests/faults/r4_window_page_parity.patch"
fails = "bench"

# R5: beats for tags with no read outstanding are taken and not counted
[[fault]]
patch = "tests/faults/r5_stray_beat_taken.patch"
fails = "bench"

# R6: an errored read's staging block is never completed
[[fault]]
patch = "tests/faults/r6_errored_block_kept.patch"
fails = "bench"

# R6: a failed buffer translation stalls the translation stage
[[fault]]
patch = "tests/faults/r6_failed_translation_stalls.patch"
fails = "bench"

# R6: an errored read keeps its tag
[[fault]]
patch = "tests/faults/r6_errored_tag_kept.patch"
fails = "bench"

# R7: ats_ready stays high in the first cycle of reset
[[fault]]
patch = "tests/faults/r7_ats_ready_in_reset.patch"
fails = "bench"

# R8: the descriptor port register is loaded by a registered desc_ready
[[fault]]
patch = "tests/faults/r8_registered_desc_ready.patch"
fails = "bench"

# R8: the request port register is loaded by a registered req_ready
[[fault]]
patch = "tests/faults/r8_registered_req_ready.patch"
fails = "bench"

# R9: TRACKER_DEPTH back to 32
[[fault]]
patch = "tests/faults/r9_tracker_depth_32.patch"
fails = "bench"

# R10: a window fill no longer sets its queue pending
[[fault]]
patch = "tests/faults/r10_fill_does_not_wake.patch"
fails = "bench"

# R18: clock gate test enable from scan_en | test_mode
[[fault]]
patch = "tests/faults/r18_test_enable_in_capture.patch"
fails = "bench"

# S2: programming no longer clears the queue's windows
[[fault]]
patch = "tests/faults/s2_program_keeps_windows.patch"
fails = "bench"

# S3: Invalidate Request queue of eight entries
[[fault]]
patch = "tests/faults/s3_invalidate_queue_8.patch"
fails = "bench"

# S4: cpl_ready no longer gives staging a read cycle
[[fault]]
patch = "tests/faults/s4_no_read_cycle_throttle.patch"
fails = "bench"

# S5: the completion no longer waits for the flush handshake
[[fault]]
patch = "tests/faults/s5_complete_before_flush.patch"
fails = "bench"

# S6: an error beat retires its tag before cpl_last
[[fault]]
patch = "tests/faults/s6_tag_retired_at_error.patch"
fails = "bench"
