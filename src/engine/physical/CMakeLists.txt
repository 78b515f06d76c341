find_package(lemon REQUIRED CONFIG)
find_package(Threads REQUIRED)

add_library(penknife_physical STATIC
  table_reader.cpp
  sdc.cpp
  export_data.cpp
  spef.cpp
  geometry.cpp
  design.cpp
  spares.cpp
  patch.cpp
  mapper.cpp
  timing.cpp
  plan.cpp
  physical.cpp)
target_include_directories(penknife_physical PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/.. PRIVATE ${LEMON_INCLUDE_DIRS})
target_link_libraries(penknife_physical PUBLIC penknife_core ${LEMON_LIBRARIES} Threads::Threads)
target_compile_options(penknife_physical PRIVATE -Wall -Wextra)
