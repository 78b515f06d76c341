cmake_minimum_required(VERSION 3.20)

# The unit tests also configure on their own (cmake -S tests/unit), for a
# checkout whose engine does not build yet. The engine tests then fail.
if(CMAKE_SOURCE_DIR STREQUAL CMAKE_CURRENT_SOURCE_DIR)
  project(penknife_unit_tests CXX)
  set(CMAKE_CXX_STANDARD 17)
  set(CMAKE_CXX_STANDARD_REQUIRED ON)
  enable_testing()
endif()

find_package(GTest REQUIRED)
include(GoogleTest)

get_filename_component(PENKNIFE_ROOT ${CMAKE_CURRENT_SOURCE_DIR}/../.. ABSOLUTE)

# TOOLS
find_program(PENKNIFE_OPENROAD openroad)
find_program(PENKNIFE_STA sta)
if(NOT PENKNIFE_OPENROAD)
  set(PENKNIFE_OPENROAD "")
endif()
if(NOT PENKNIFE_STA)
  set(PENKNIFE_STA "")
endif()

if(TARGET penknife-engine)
  set(PENKNIFE_ENGINE_PATH "$<TARGET_FILE:penknife-engine>")
else()
  message(WARNING "no penknife-engine target: every engine test will fail")
  set(PENKNIFE_ENGINE_PATH "")
endif()

# TEST PROGRAM
add_executable(penknife_unit_tests
  harness.cpp
  netlist.cpp
  checks.cpp
  diff_test.cpp
  rectify_test.cpp
  rectify_rules_test.cpp
  rectify_sampling_test.cpp
  plan_test.cpp
  advisory_test.cpp
  fanout_room_test.cpp
  fanout_group_test.cpp
  drop_retry_test.cpp
  hold_outside_test.cpp
  hold_fix_test.cpp
  removal_test.cpp
  report_timing_test.cpp
  tie_high_test.cpp
  advisory_retry_test.cpp
  exception_state_test.cpp
  input_test.cpp
  changelist_test.cpp
  count_test.cpp
  correlate_test.cpp
  crpr_test.cpp
  reroute_test.cpp
  guard_test.cpp
  guard_layers_test.cpp
  route_guard_test.cpp
  test_review.cpp
  sdc_source_test.cpp
  timer_sdc_test.cpp
  timer_ports_test.cpp
  joint_set_test.cpp
  dont_touch_fix_test.cpp
  inverted_state_test.cpp
  buffer_tree_test.cpp
)
target_include_directories(penknife_unit_tests PRIVATE ${CMAKE_CURRENT_SOURCE_DIR})
target_link_libraries(penknife_unit_tests PRIVATE GTest::gtest GTest::gtest_main)
target_compile_options(penknife_unit_tests PRIVATE -Wall -Wextra)
target_compile_definitions(penknife_unit_tests PRIVATE
  PK_ENGINE="${PENKNIFE_ENGINE_PATH}"
  PK_DRIVER="${PENKNIFE_ROOT}/bin/penknife"
  PK_TCL_DIR="${PENKNIFE_ROOT}/src/tcl/penknife"
  PK_OPENROAD="${PENKNIFE_OPENROAD}"
  PK_STA="${PENKNIFE_STA}"
  PK_CASES="${PENKNIFE_ROOT}/tests/cases/unit"
  PK_FLOW="${PENKNIFE_ROOT}/flow"
  PK_UNIT_DIR="${CMAKE_CURRENT_SOURCE_DIR}"
  PK_WORK="${CMAKE_CURRENT_BINARY_DIR}/work"
  PK_FLOW_HOME="$ENV{FLOW_HOME}"
)
if(TARGET penknife-engine)
  add_dependencies(penknife_unit_tests penknife-engine)
endif()

gtest_discover_tests(penknife_unit_tests
  DISCOVERY_TIMEOUT 60
  PROPERTIES TIMEOUT 1200
)
