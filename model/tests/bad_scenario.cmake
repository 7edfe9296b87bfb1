file(WRITE ${WORK}/bad_directive.scn "matrix 16\nframes 2\nstretch 4\n")
file(WRITE ${WORK}/bad_number.scn "matrix 16\nframes 0x\n")
file(WRITE ${WORK}/bad_range.scn "fault 3 0 0 9 stuck_low\nfault 16 0 0 9 stuck_low\n")
file(WRITE ${WORK}/bad_reset.scn "frames 5\nreset lanes 0 2\n")
file(WRITE ${WORK}/bad_phase.scn "frames 2\nphase 3 0 20 10.5\n")
file(WRITE ${WORK}/bad_search.scn "frames 16\nlead 20\ngap 0\nseed 1\nphase 3 0 300 7\nphase 3 0 1200 7\nphase 3 0 2100 7\nphase 3 0 3000 7\n")
file(WRITE ${WORK}/bad_map.scn "frames 2\nmap_write 0 1 3 16\n")
file(WRITE ${WORK}/bad_reset_at.scn "frames 2\ncore_reset_at 0 1 3 200\n")
file(WRITE ${WORK}/bad_relock.scn "frames 3\nlead 20\ngap 40\nbit_offset 3 0 5\nfault 3 0 300 360 stuck_low\nphase 3 0 361 1\nexpect_relock 3 0 1\n")
file(WRITE ${WORK}/bad_expectation.scn "frames 2\nfault 3 0 8 20 start_error\nbit_offset 3 0 0\nexpect_link 3 0 0 present\n")

set(cases
  "bad_directive.scn:3: unknown directive 'stretch'"
  "bad_number.scn:2: frames: bad number '0x'"
  "bad_range.scn:2: fault: link 16 out of range"
  "bad_reset.scn:2: reset: unknown domain 'lanes'"
  "bad_phase.scn:2: phase: bits 10.5 out of range 0 to 10"
  "bad_search.scn: link 3 of train 0 searches"
  "bad_expectation.scn:4: expect_link: the model has link 3 absent from frame 0"
  "bad_map.scn:2: map_write: physical lane 16 out of range 0 to 15"
  "bad_reset_at.scn:2: core_reset_at: symbol 200 out of range 1 to 162 at matrix 16"
  "bad_relock.scn:7: expect_relock: the model has link 3 absent from frame 1"
  "missing.scn: cannot open scenario"
)
foreach(entry IN LISTS cases)
  string(REGEX MATCH "^[a-z_]+\\.scn" name "${entry}")
  foreach(command frames lane-frames)
    execute_process(COMMAND ${PROGRAM} ${command} ${WORK}/${name}
      RESULT_VARIABLE result OUTPUT_VARIABLE output ERROR_VARIABLE error)
    if(NOT result STREQUAL "1")
      message(FATAL_ERROR "${command} ${name}: exit '${result}', expected 1")
    endif()
    string(FIND "${error}" "${entry}" position)
    if(position EQUAL -1)
      message(FATAL_ERROR "${command} ${name}: message '${error}' lacks '${entry}'")
    endif()
    if(NOT output STREQUAL "")
      message(FATAL_ERROR "${command} ${name}: printed output for a bad scenario")
    endif()
  endforeach()
endforeach()
