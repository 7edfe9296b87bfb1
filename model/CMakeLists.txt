cmake_minimum_required(VERSION 3.20)
project(roc_model LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
set(CMAKE_POSITION_INDEPENDENT_CODE ON)

if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra -Wpedantic)

# LIBRARY
add_library(roc_model_objects OBJECT
  src/aligner.cc
  src/crc.cc
  src/encoder.cc
  src/lane.cc
  src/lane_map.cc
  src/link.cc
  src/model.cc
  src/order.cc
  src/own_pixels.cc
  src/pixel.cc
  src/receiver.cc
  src/scenario.cc
)
target_include_directories(roc_model_objects PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/include)

add_library(roc_model STATIC $<TARGET_OBJECTS:roc_model_objects>)
target_include_directories(roc_model PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/include)

# The DPI archive carries the whole model, so a Verilator build links this one file
add_library(roc_model_dpi STATIC dpi/roc_model_dpi.cc $<TARGET_OBJECTS:roc_model_objects>)
target_include_directories(roc_model_dpi PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/include)

# COMMAND LINE
add_executable(roc-model src/main.cc)
target_link_libraries(roc-model PRIVATE roc_model)

# TESTS
set(ROC_CASES_DIR ${CMAKE_CURRENT_SOURCE_DIR}/../tests/cases CACHE PATH "scenario files")
enable_testing()
add_subdirectory(tests)

# PLANTED FAULTS, outside the default build
find_package(Python3 COMPONENTS Interpreter)
if(Python3_FOUND)
  add_custom_target(mutants
    COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/tests/mutants.py
            --model ${CMAKE_CURRENT_SOURCE_DIR} --cases ${ROC_CASES_DIR}
            --work ${CMAKE_CURRENT_BINARY_DIR}/mutants
    USES_TERMINAL)
endif()
