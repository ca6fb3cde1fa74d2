find_package(Python3 COMPONENTS Interpreter)

if(NOT DEFINED ECO_ENGINE)
  if(TARGET eco-engine)
    set(ECO_ENGINE $<TARGET_FILE:eco-engine>)
  else()
    set(ECO_ENGINE ${CMAKE_BINARY_DIR}/eco-engine)
  endif()
endif()

set(spec_dir ${CMAKE_CURRENT_LIST_DIR})
set(spec_cases
  r1_hold_setup_upsize
  r1_final_electrical
  r1_wns_worse
  r2_false_path_hold
  r3_two_edits_one_path
  r4_edge_classes
  r5_flop_neighbour
  r10_area_rounds
  s1_current_slack
  s2_slow_hold
  s3_near_margin
  s4_hold_reserve
  s6_hold_below_join
  s7_setup_trade
  s8_side_input_cap
  s9_rise_fall
  s10_below_join_limits
  s11_reasons
  t1_opposite_edges
  t2_clock_sets
  t3_double_credit
  launch_records
  u8_loss_past_bound
  v1_unbuffer
  v1_removal_delay
  t6_arc_order
  t7_two_outputs
  t11_reasons_kept
  v4_swap_then_remove
  d5_hold_cells
  access_kept_wire
  access_partly_blocked
  access_refused_record
  r_register_resize
  no_vt
  bad_digest
  bad_master
  bad_corner
  bad_record
  bad_setting
  decide_only
  blockage_kinds)

# without python nothing can be checked, so every case is registered to fail
foreach(case ${spec_cases} checker)
  if(NOT Python3_Interpreter_FOUND)
    add_test(NAME spec.${case} COMMAND ${CMAKE_COMMAND} -E false)
  elseif(case STREQUAL "checker")
    add_test(NAME spec.checker
      COMMAND ${Python3_EXECUTABLE} ${spec_dir}/selftest.py
        --work ${CMAKE_CURRENT_BINARY_DIR}/spec/checker)
  else()
    add_test(NAME spec.${case}
      COMMAND ${Python3_EXECUTABLE} ${spec_dir}/run_case.py
        --engine ${ECO_ENGINE}
        --case ${spec_dir}/../cases/engine/${case}
        --work ${CMAKE_CURRENT_BINARY_DIR}/spec/${case}
        --misses ${spec_dir}/misses.txt)
  endif()
  set_tests_properties(spec.${case} PROPERTIES TIMEOUT 180 LABELS spec)
endforeach()
