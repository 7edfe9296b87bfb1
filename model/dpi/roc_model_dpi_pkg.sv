// DPI-C imports of the reference model.

// The package is named after the C library and the file after the package convention.
/* verilator lint_off DECLFILENAME */
package roc_model_dpi;
/* verilator lint_on DECLFILENAME */

  // SCENARIO
  import "DPI-C" function int roc_model_load(input string path);
  import "DPI-C" function int roc_model_param(input string name);
  import "DPI-C" function int roc_model_train_slots(input int train);

  // LINKS
  import "DPI-C" function int roc_model_link_word(input int train, input int link, input int slot);
  import "DPI-C" function int roc_model_trained(input int train, input int link);
  import "DPI-C" function int roc_model_pattern_word(input int index);
  import "DPI-C" function int roc_model_bridge_entry(input int train, input int link, input int slot);
  import "DPI-C" function int roc_model_pattern_error(input int train, input int link, input int index);
  import "DPI-C" function int roc_model_phase_move(input int train, input int link, input int index);
  import "DPI-C" function int roc_model_bit_offset(input int train, input int link);
  import "DPI-C" function int roc_model_phase_eighths(input int train, input int link, input int index);
  import "DPI-C" function int roc_model_relock(input int train, input int link, input int slot,
                                               input int delay_bits);
  import "DPI-C" function int roc_model_trained_delay(input int train, input int link, input int delay_bits);
  import "DPI-C" function int roc_model_move_read(input int train, input int link, input int slot, input int bits);

  // EYE SCANS
  // A scan of the design runs from the slot of its lock loss to the first slot of the search
  // after it. An end slot of -1 marks a scan still running, and a later call sets its end.
  import "DPI-C" function int roc_model_scan(input int train, input int link, input int first_slot,
                                             input int end_slot);

  // FRAMES
  import "DPI-C" function int roc_model_frame_count(input int train);
  import "DPI-C" function int roc_model_frame_slot(input int train, input int frame);
  import "DPI-C" function int roc_model_present(input int train, input int frame);
  import "DPI-C" function int roc_model_frame_number(input int train, input int index);
  import "DPI-C" function int roc_model_asic_frame(input int train, input int frame);
  import "DPI-C" function int roc_model_abandoned_slot(input int train, input int frame);
  import "DPI-C" function int roc_model_check_expectations(input int train);
  import "DPI-C" function int roc_model_check_own_pixels(input int train);

  // LANE FRAMES
  import "DPI-C" function int roc_model_logical_lane(input int train, input int frame, input int row);
  import "DPI-C" function int roc_model_lane_frame_length();
  import "DPI-C" function int roc_model_lane_frame_byte(input int train, input int frame,
                                                        input int row, input int overrun,
                                                        input int index);
  import "DPI-C" function int roc_model_lane_frame_lost(input int train, input int frame, input int row);

  // LANE MAP AND CORE RESETS
  import "DPI-C" function int roc_model_map_switch(input int train, input int sequence_number,
                                                   input int logical, input int physical);
  import "DPI-C" function int roc_model_physical_lane(input int train, input int sequence_number);
  import "DPI-C" function int roc_model_core_cut(input int train, input int logical, input int last_sequence);

  // 8B/10B
  import "DPI-C" function int roc_model_encode_symbol(input int value, input int control,
                                                      input int disparity);
  import "DPI-C" function int roc_model_decode_symbol(input int symbol, input int disparity);

endpackage
