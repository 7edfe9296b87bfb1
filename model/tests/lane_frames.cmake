execute_process(COMMAND ${PROGRAM} lane-frames ${SCENARIO} OUTPUT_VARIABLE output RESULT_VARIABLE result)
if(NOT result EQUAL 0)
  message(FATAL_ERROR "lane-frames failed: ${result}")
endif()

string(REGEX MATCHALL "[^\n]+" lines "${output}")
list(LENGTH lines count)
if(NOT count EQUAL 257)
  message(FATAL_ERROR "expected a title and 256 lane frames, got ${count} lines")
endif()

# Train 1, frame 2, row 17 goes to lane 81 mod 12 with its header first, unconfirmed because no
# gap comes before the frame
list(GET lines 210 line)
if(NOT line MATCHES "^1 2 17 9 010002001100ffff510000ff[0-9a-f]+$")
  message(FATAL_ERROR "unexpected lane frame line: ${line}")
endif()
string(REGEX REPLACE "^[0-9 ]+ " "" bytes "${line}")
string(LENGTH "${bytes}" length)
if(NOT length EQUAL 320)
  message(FATAL_ERROR "lane frame of ${length} hex digits, expected 320")
endif()
