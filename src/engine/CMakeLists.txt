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
file(GLOB PHYSICAL_SOURCES CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/physical/*.cpp)
if(PHYSICAL_SOURCES)
  add_library(penknife_physical STATIC ${PHYSICAL_SOURCES})
  target_include_directories(penknife_physical PUBLIC ${CMAKE_CURRENT_SOURCE_DIR})
  target_link_libraries(penknife_physical PUBLIC penknife_core)
endif()

# ENGINE
if(TARGET penknife_logic AND TARGET penknife_physical)
  add_executable(penknife-engine main.cpp)
  target_link_libraries(penknife-engine PRIVATE penknife_logic penknife_physical penknife_core)
endif()
