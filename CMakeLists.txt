cmake_minimum_required(VERSION 3.16)
project(eco LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
# gcc 12 miscompiles the engine under -march=native on some hosts, so the
# flags stay generic
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra)

find_package(ZLIB REQUIRED)
find_package(Threads REQUIRED)

add_library(eco_engine STATIC
  src/engine/input.cpp
  src/engine/liberty.cpp
  src/engine/library.cpp
  src/engine/netlist.cpp
  src/engine/spef.cpp
  src/engine/timing.cpp
  src/engine/room.cpp
  src/engine/access.cpp
  src/engine/passes.cpp
  src/engine/changes.cpp)
target_include_directories(eco_engine PUBLIC src/engine)
target_link_libraries(eco_engine PUBLIC ZLIB::ZLIB Threads::Threads)

add_executable(eco-engine src/engine/main.cpp)
target_link_libraries(eco-engine PRIVATE eco_engine)

enable_testing()

file(GLOB engine_unit_sources CONFIGURE_DEPENDS ${CMAKE_SOURCE_DIR}/tests/unit/engine_*.cpp)
foreach(source ${engine_unit_sources})
  get_filename_component(name ${source} NAME_WE)
  string(REGEX REPLACE "^engine_" "" topic ${name})
  add_executable(${name} ${source})
  target_link_libraries(${name} PRIVATE eco_engine)
  target_compile_definitions(${name} PRIVATE ECO_ENGINE_BINARY="$<TARGET_FILE:eco-engine>"
    ECO_CASES="${CMAKE_SOURCE_DIR}/tests/cases/engine")
  add_dependencies(${name} eco-engine)
  add_test(NAME unit.engine.${topic} COMMAND ${name})
  set_tests_properties(unit.engine.${topic} PROPERTIES TIMEOUT 300)
endforeach()

include(tests/unit/room.cmake OPTIONAL)
include(tests/spec/spec.cmake OPTIONAL)
