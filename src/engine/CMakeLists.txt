if(CMAKE_SOURCE_DIR STREQUAL CMAKE_CURRENT_SOURCE_DIR)
  cmake_minimum_required(VERSION 3.20)
  project(penknife_engine CXX)
  set(CMAKE_CXX_STANDARD 17)
  set(CMAKE_CXX_STANDARD_REQUIRED ON)
  if(NOT CMAKE_BUILD_TYPE)
    set(CMAKE_BUILD_TYPE RelWithDebInfo)
  endif()
endif()

find_path(CADICAL_INCLUDE_DIR cadical.hpp REQUIRED)
find_library(CADICAL_LIBRARY NAMES libcadical.a cadical REQUIRED)

# CORE
add_library(penknife_core STATIC
  core/util.cpp
  core/liberty.cpp
  core/netlist.cpp
  core/changes.cpp)
target_include_directories(penknife_core PUBLIC ${CMAKE_CURRENT_SOURCE_DIR})
target_compile_options(penknife_core PRIVATE -Wall -Wextra)

# LOGIC
file(GLOB LOGIC_SOURCES CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/logic/*.cpp)
if(LOGIC_SOURCES)
  add_library(penknife_logic STATIC ${LOGIC_SOURCES})
  target_include_directories(penknife_logic PUBLIC ${CMAKE_CURRENT_SOURCE_DIR} PRIVATE ${CADICAL_INCLUDE_DIR})
  target_link_libraries(penknife_logic PUBLIC penknife_core ${CADICAL_LIBRARY})
  target_compile_options(penknife_logic PRIVATE -Wall -Wextra)
endif()

# PHYSICAL
if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/physical/CMakeLists.txt)
  add_subdirectory(physical)
endif()

# ENGINE
if(TARGET penknife_logic AND TARGET penknife_physical)
  add_executable(penknife-engine main.cpp)
  target_link_libraries(penknife-engine PRIVATE penknife_logic penknife_physical penknife_core)
endif()
