Array map
=========

Every slice holds three logical arrays in six register-file macros.
The bitmap store is split into two banks by ``source[10]`` and each 128-bit row into two 64-bit halves, one ``fakeregfile_128x64`` for each bank and half.
Path tables A and B each fill one ``fakeregfile_64x64``, in which a 64-bit word holds the two 32-bit entries of a pair of entropies.
The array map gives, for every slice instance of ``rps_top``, the macro of each array, the logical bits on its address pins, its bank select and the logical bits at each of its data bit positions.
It is used for memory test, debug and ECO, and ``make array-map`` writes it into ``array_map`` in the hand-off folder (``HANDOFF_DIR``) from the final databases of the slice and the top.

The layout is the same in every slice:

============  ====  ====  ======================================  ==================  ============  ============  ===========================
array         bank  half  macro in the slice                      cell                row address   bank select   macro bits and logical bits
============  ====  ====  ======================================  ==================  ============  ============  ===========================
bitmap store  0     0     ``u_window.u_bitmap_0_0.u_macro``       fakeregfile_128x64  source[9:3]   source[10]=0  63:0 bitmap[63:0]
bitmap store  0     1     ``u_window.u_bitmap_0_1.u_macro``       fakeregfile_128x64  source[9:3]   source[10]=0  63:40 base[23:0],
                                                                                                                  39:0 bitmap[103:64]
bitmap store  1     0     ``u_window.u_bitmap_1_0.u_macro``       fakeregfile_128x64  source[9:3]   source[10]=1  63:0 bitmap[63:0]
bitmap store  1     1     ``u_window.u_bitmap_1_1.u_macro``       fakeregfile_128x64  source[9:3]   source[10]=1  63:40 base[23:0],
                                                                                                                  39:0 bitmap[103:64]
path table A              ``u_lag.u_table_a.u_table.u_macro``     fakeregfile_64x64   entropy[6:1]                63:32 entry of entropy[0]=1,
                                                                                                                  31:0 entry of entropy[0]=0
path table B              ``u_picker.u_table_b.u_table.u_macro``  fakeregfile_64x64   entropy[6:1]                63:32 entry of entropy[0]=1,
                                                                                                                  31:0 entry of entropy[0]=0
============  ====  ====  ======================================  ==================  ============  ============  ===========================

Address pin *n* of a macro carries row address bit *n*, on the read and on the write port alike (``raddr_in[0]`` and ``waddr_in[0]`` take ``source[3]`` in the bitmap store and ``entropy[1]`` in the path tables).
The bank select gates both enables and both port clocks, and the read data of the selected bank is taken into the row register.
The bitmap macros are written as whole words, with every ``wmask_in`` bit tied high.
A path table writes one entry at a time, with ``wmask_in[63:32]`` asserted for ``entropy[0]`` = 1 and ``wmask_in[31:0]`` for ``entropy[0]`` = 0.
During the table clear after reset the write address comes from the clear counter and every mask bit is asserted, as the specification gives (Slice, Table clear), and the map does not cover that mode.

A macro is named from the top by the slice instance, the database's hierarchy separator and the macro's flat name in the slice, for example ``u_slice_3/u_window.u_bitmap_0_1.u_macro``.
The dots belong to the flat name, which a Verilog netlist writes as an escaped identifier (``u_slice_3.\u_window.u_bitmap_0_1.u_macro``).
Register names keep the database's form, with escaped brackets and the synthesis suffix (``u_slice_3/u_window.w3_row\[104\]$_DFF_P_``).

The map is derived from the final slice netlist, which includes scan insertion, hold buffers and resizing.
Each address, data and mask pin is traced back through the combinational cells that drive it to the registers and ports behind it, and its Boolean function is evaluated from the cells' Liberty functions over every value of those sources.
The evaluation assumes normal operation, with ``u_control.clear_active`` low, ``slice_rst_n`` high and ``scan_en`` low.
An address or write data pin must then equal one register bit, true or inverted, and that register must hold a logical bit (``u_input.main_data[9:3]`` and ``u_window.w3_source[9:3]`` hold ``source[9:3]``, and ``u_window.w3_row[127:0]`` holds ``{base[23:0], bitmap[103:0]}``).
A read data pin is followed forward to the register that captures it (``u_window.w2_row`` or ``stage2_word`` of the table), and the capturing register's input must equal the pin for one value of the bank select.
An enable or mask pin gives the logical bit and the value that select it.
The slice instances are taken from the top database.

The map is written in three files:

==================  ===============================================================================================
file                content
==================  ===============================================================================================
``array_map.rst``   the table above, with the slice instances and the databases that were read
``array_map.json``  one record for each array in each slice, with the layout, both clock gates and every pin
``array_map.csv``   one line for each macro pin in each slice
==================  ===============================================================================================

==========  ========================================================================================================
CSV column  content
==========  ========================================================================================================
slice       slice instance in ``rps_top``
array       ``bitmap store``, ``path table A`` or ``path table B``
bank        ``source[10]`` of the bank, empty for the path tables
half        0 for ``bitmap[63:0]``, 1 for ``{base[23:0], bitmap[103:64]}``, empty for the path tables
macro       macro instance from the top
pin         macro pin
kind        read or write address, data, mask, enable or clock
logical     logical bit on the pin (``source[3]``, ``bitmap[17]``, ``entry[5] if entropy[0]=1``), or the select
traced_to   register, tie cell or clock gate that the pin was traced to, from the top
inverted    ``yes`` where the pin carries the inverse of its logical bit
==========  ========================================================================================================

The script stops with status 1 and a ``FAIL`` line for each finding, and writes no map, when an array of the layout table is missing, a macro is unaccounted for, a macro's cell, word count or width differs from the table, any address or data pin cannot be traced, or the derived layout differs from the specification (Slice, Window pipeline, and Memories).
Status 2 means that the map could not be made, for example because a database or the Liberty cannot be read.
``make array-map-bad`` runs the script on copies of the slice database with one connection broken (an address pin cut from its driver, path table B removed, a spare macro added, and two data bits exchanged), and passes only when each copy is rejected with its finding.
