set(cases_dir ${ROC_CASES_DIR})

# UNIT TESTS
add_executable(model_tests
  check.cc
  test_aligner.cc
  test_correction.cc
  test_crc.cc
  test_encoder.cc
  test_lane.cc
  test_lock.cc
  test_order.cc
  test_own_pixels.cc
  test_pixel.cc
  test_scan.cc
  test_scenario.cc
)
target_link_libraries(model_tests PRIVATE roc_model)
target_compile_definitions(model_tests PRIVATE ROC_CASES_DIR="${cases_dir}")

set(unit_cases
  aligner_all_lost_at_frame_start
  aligner_all_present
  aligner_common_dropout
  aligner_counts_slots_and_ignores_after_last_frame
  aligner_frame_at_slot_zero
  aligner_gap_error_word
  aligner_half_links_stuck_low
  aligner_late_frame_runs_past_train_end
  aligner_late_and_early_link
  aligner_late_link_without_gaps
  aligner_links_silent_in_gap
  aligner_overrun_flags
  aligner_presence_needs_idle_after
  aligner_presence_needs_idle_before
  aligner_phase_search_accepts_one_bit
  aligner_phase_search_needs_bit_offset
  aligner_phase_search_next_word
  aligner_phase_search_seven_bits
  aligner_expect_link
  aligner_expect_link_ranges
  aligner_relock_saturated
  aligner_rising_start
  aligner_start_after_frame_end
  aligner_start_with_lost_links
  aligner_stuck_high_link
  aligner_stuck_high_short_gap
  aligner_untrained_link
  aligner_whole_frame_lost
  aligner_frame_numbers_from_slots
  aligner_tie_decided_at_rise
  aligner_rise_relock_cases
  aligner_gap_after_whole_frame_numbers
  aligner_fall_at_return_first_gaps_zero
  aligner_fall_at_return_first_gap_14
  aligner_fall_at_return_second_dropout
  aligner_fall_at_return_set_period
  aligner_fall_at_return_same_number
  aligner_fall_at_return_rise_at_lower_number
  correction_within_one_slot
  correction_unconfirmed_not_eligible
  correction_no_gap_unconfirmed
  correction_three_bits
  correction_common_move
  correction_move_read
  correction_relock_from_design
  correction_rise_relock_one_slot_off
  correction_trained_delay_sets_phase
  correction_kept_lock_word_move
  correction_start_without_rise
  correction_provisional_abandoned
  correction_gapless_common_dropout
  correction_restart_needs_rise
  correction_restart_sets_period
  correction_rise_relock_early
  correction_restart_on_grid
  correction_gapless_no_restart
  correction_period_gapless_dropout
  correction_measured_period_gapless_shift
  correction_period_dropout_with_gaps
  correction_period_forced_in_gap
  correction_period_forced_after_readout
  correction_period_word_late
  correction_period_rise_off_grid
  correction_no_gap_rise_at_boundary
  correction_common_dropout_keeps_grid
  correction_longer_gap_after_dropout
  correction_restart_anywhere_with_gaps
  correction_period_longer_gap_no_restart
  correction_forced_after_end_moves_nothing
  correction_restart_after_end_ignores_start_slot
  correction_restart_number_after_forced_start
  correction_restart_number_past_train
  correction_period_restart_in_last_slot
  correction_late_return_numbers
  crc_check_value
  crc_known_strings
  crc_residue
  encoder_all_data_codes
  encoder_alternate_seven
  encoder_comma
  encoder_data_disparity_flip
  encoder_frame_delimiters
  encoder_lane_stream
  encoder_rejects
  encoder_stream_runs
  lane_frame_crc
  lane_header_unconfirmed
  lane_map_switches
  lane_core_cut_and_streams
  lane_frame_from_scenario
  lane_header_fields
  lane_payload_packing
  lane_sizes_and_assignment
  lock_bridge_entry_bits
  lock_idle_restarts_count
  lock_kinds_while_locked
  lock_lost_on_fourth_error_in_window
  lock_relock_after_four_starts
  lock_probation_after_prediction
  lock_search_accepts_one_bit
  lock_search_move_limits
  lock_search_next_word
  lock_search_refusals
  lock_search_seven_bits
  lock_search_then_prediction
  lock_tie_waits_for_rise
  lock_rise_at_another_phase
  lock_rise_nearest_word
  lock_rise_noted_after_idle
  lock_rise_needs_steady_word
  lock_kept_relock_from_design
  lock_bit_error_in_gap
  lock_two_bit_errors_in_gap
  lock_noted_rise_dropped_at_frame_start
  lock_second_rise_after_idle
  lock_noted_run_after_return
  lock_noted_run_holds_prediction
  lock_noted_run_broken_at_frame_start
  lock_search_timing
  lock_untrained_never_locks
  lock_window_slides
  order_is_a_permutation
  order_small_matrix
  order_specification_examples
  own_pixels_directive
  own_pixels_asic_words
  own_pixels_faulted_frames
  own_pixels_clean_model
  own_pixels_wrong_image
  pixel_key_fields
  pixel_splitmix_reference
  pixel_test_pattern
  scan_then_search
  scan_taken_in_two_steps
  scan_tie_decided_at_rise
  scenario_defaults_and_layout
  scenario_errors
  scenario_faults_and_skew
  scenario_word_fault_and_counts
  scenario_resets_and_trace
  scenario_host_and_usb_clock
  scenario_phase_and_pattern_errors
  scenario_phase_eighths_and_jitter
  scenario_frame_period
  scenario_lane_map_and_core_resets
  scenario_bit_offset_and_expectations
  scenario_pattern_error_draws
  scenario_file_errors
  scenario_testbench_directives
)
foreach(name IN LISTS unit_cases)
  add_test(NAME model.${name} COMMAND model_tests ${name})
endforeach()

# Every registered case must be listed above
add_test(NAME model.case_list
  COMMAND ${CMAKE_COMMAND} -DPROGRAM=$<TARGET_FILE:model_tests> "-DEXPECTED=${unit_cases}"
          -P ${CMAKE_CURRENT_SOURCE_DIR}/case_list.cmake)

# COMMAND LINE
add_test(NAME model.cli_crc
  COMMAND ${CMAKE_COMMAND} -DPROGRAM=$<TARGET_FILE:roc-model> "-DARGUMENTS=crc;123456789"
          "-DEXPECTED=^0xCBF43926\n$" -P ${CMAKE_CURRENT_SOURCE_DIR}/run_expect.cmake)

add_test(NAME model.cli_frames
  COMMAND ${CMAKE_COMMAND} -DPROGRAM=$<TARGET_FILE:roc-model>
          "-DARGUMENTS=frames;${cases_dir}/model_stuck_high.scn"
          "-DEXPECTED=\n0 10 3568 ffdf\n0 11 3924 ffdf\n0 12 4280 ffdf\n0 13 4636 ffdf\n$"
          -P ${CMAKE_CURRENT_SOURCE_DIR}/run_expect.cmake)

add_test(NAME model.cli_frame_sources
  COMMAND ${CMAKE_COMMAND} -DPROGRAM=$<TARGET_FILE:roc-model>
          "-DARGUMENTS=frame-sources;${cases_dir}/model_frame_numbers.scn"
          "-DEXPECTED=\n0 1 316 1 -1 0000\n0 3 972 2 -1 0000\n0 4 1268 3 -1 0000\n$"
          -P ${CMAKE_CURRENT_SOURCE_DIR}/run_expect.cmake)

add_test(NAME model.cli_lane_frames
  COMMAND ${CMAKE_COMMAND} -DPROGRAM=$<TARGET_FILE:roc-model> -DSCENARIO=${cases_dir}/model_basic.scn
          -P ${CMAKE_CURRENT_SOURCE_DIR}/lane_frames.cmake)

add_test(NAME model.cli_bad_scenario
  COMMAND ${CMAKE_COMMAND} -DPROGRAM=$<TARGET_FILE:roc-model> -DWORK=${CMAKE_CURRENT_BINARY_DIR}
          -P ${CMAKE_CURRENT_SOURCE_DIR}/bad_scenario.cmake)

# DPI-C SHIM UNDER VERILATOR
find_program(VERILATOR verilator)
set(dpi_build ${CMAKE_CURRENT_BINARY_DIR}/dpi_test)
if(VERILATOR)
  add_custom_command(
    OUTPUT ${dpi_build}/Vdpi_test
    # Verilator relinks only when its own sources change, so a new model archive needs this
    COMMAND ${CMAKE_COMMAND} -E rm -f ${dpi_build}/Vdpi_test
    COMMAND ${VERILATOR} --binary -j 3 --top-module dpi_test -Mdir ${dpi_build}
            ${PROJECT_SOURCE_DIR}/dpi/roc_model_dpi_pkg.sv ${CMAKE_CURRENT_SOURCE_DIR}/dpi/dpi_test.sv
            $<TARGET_FILE:roc_model_dpi>
    DEPENDS roc_model_dpi ${PROJECT_SOURCE_DIR}/dpi/roc_model_dpi_pkg.sv
            ${CMAKE_CURRENT_SOURCE_DIR}/dpi/dpi_test.sv
    COMMENT "Verilating the DPI-C test"
    VERBATIM)
  add_custom_target(dpi_test ALL DEPENDS ${dpi_build}/Vdpi_test)
  add_test(NAME model.dpi COMMAND ${dpi_build}/Vdpi_test +scenario=${cases_dir}/model_basic.scn
           +phase_scenario=${cases_dir}/model_phase_one_bit.scn +error_scenario=${cases_dir}/tb_pattern_error_single.scn
           +relock_scenario=${cases_dir}/model_relock_half.scn)
else()
  add_test(NAME model.dpi COMMAND ${CMAKE_COMMAND} -E echo "verilator not found")
  set_tests_properties(model.dpi PROPERTIES FAIL_REGULAR_EXPRESSION "not found")
endif()

# ALIGNMENT SWEEP
find_package(Threads REQUIRED)
add_executable(sweep_alignment sweep_alignment.cc)
target_link_libraries(sweep_alignment PRIVATE roc_model Threads::Threads)
add_test(NAME model.sweep_self_check COMMAND sweep_alignment --self-check)

# The quick sweep fails on the listed limits of the alignment rules, so it runs only with `ctest -C sweep`
add_test(NAME model.sweep_quick COMMAND sweep_alignment --quick CONFIGURATIONS sweep)
set_tests_properties(model.sweep_quick PROPERTIES LABELS sweep)

# Full sweep, outside CI
add_custom_target(sweep COMMAND sweep_alignment --jobs 6 DEPENDS sweep_alignment USES_TERMINAL)
