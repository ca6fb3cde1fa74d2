set(room_root ${CMAKE_CURRENT_LIST_DIR}/../..)

add_library(eco_room_unit STATIC ${room_root}/src/engine/room.cpp)
target_include_directories(eco_room_unit PUBLIC ${room_root}/src/engine)
target_compile_features(eco_room_unit PUBLIC cxx_std_17)

enable_testing()
foreach(room_case sites growth area route speed)
  add_executable(room_${room_case} ${CMAKE_CURRENT_LIST_DIR}/room_${room_case}.cpp)
  target_link_libraries(room_${room_case} PRIVATE eco_room_unit)
  add_test(NAME unit.room.${room_case} COMMAND room_${room_case})
  set_tests_properties(unit.room.${room_case} PROPERTIES TIMEOUT 120)
endforeach()
