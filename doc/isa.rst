Instruction set
===============

Every tile runs the same 128-bit microcode word each cycle. Bits [127:120] are
sequencer control and stay in the control band (see the sequencer section of
:doc:`interface`). Bits [119:0] travel up each column on the instruction chain
and are executed by every tile. The word is a VLIW bundle with one ALU slot
for each of the four clusters, one substitute-and-exchange slot shared by the
tile, and one key-and-table slot.

Data layout
-----------

A 128-bit value (a block, a register row across the clusters, K, W0 to W3, the
broadcast register) holds byte ``i`` in bits ``[8i+7:8i]``. This is the AXI4-Stream
byte-lane order, so byte 0 of a block is the first byte on the stream and the
first byte of the state in FIPS-197 and RFC 5794.

Cluster ``j`` (0 to 3) holds word ``j``, bits ``[32j+31:32j]``, which is bytes
``4j`` to ``4j+3``. Inside a word, byte ``4j+k`` is at bits ``[8k+7:8k]``. For AES
this makes cluster ``j`` state column ``j``.

An ALU rotation acts on the 32-bit word value (``rotl(x, n)`` moves bit ``i`` to
bit ``(i+n) mod 32``). AES RotWord is therefore ``rotl(w, 24)``.

The round-key generator rotates the 128-bit value as RFC 5794 writes it, with
byte 0 as the most significant byte. In RTL terms:
``aria(v) = {v[7:0], v[15:8], ..., v[127:120]}`` (byte reversal), and
``W >>> r`` means ``aria^-1(rotr128(aria(W), r))``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Written by
     - Read by
   * - ``R0`` to ``R[RF_ENTRIES-1]`` in each cluster
     - 32 each
     - ALU slot (write port 1), S-box slot (write port 2)
     - ALU slot (``ra``, ``rb``, ``rc``), S-box slot (``rc``), ``STORE``, ``KRF``, ``WRF`` (``ra``)
   * - ``K`` (round key)
     - 128
     - ``KSTEP``, ``KARIA``, ``KW``, ``KRF``
     - ALU operand c when ``ck`` = 1 (word ``j`` in cluster ``j``), key pass, ``KSTEP``
   * - ``W0`` to ``W3``
     - 4 x 128
     - ``WBC``, ``WRF``
     - ``KARIA``, ``KW``
   * - ``T``
     - 32
     - key pass
     - ``KSTEP``
   * - Mailbox ``MB``
     - 128
     - input-block chain, a block whose row tag equals ``tile_row``
     - ``LDMB``
   * - Broadcast register ``BC``
     - 128
     - input-block chain, a broadcast word (key or literal)
     - ``LDBC``, ``WBC``, ``MAPW``, ``PATW``
   * - Affine maps ``A1[k]``, ``A2[k]`` for S-box position ``k`` = 0 to 3
     - 8 x 72
     - ``MAPW``
     - S-box slot
   * - Crossbar patterns ``P[0]`` to ``P[15]``
     - 16 x 64
     - ``PATW``
     - S-box slot

Register indices from ``RF_ENTRIES`` to 15 read as zero and discard writes.
Index 15 is the conventional zero operand. ``RF_ENTRIES`` is a parameter of
``sce_tile`` (6 to 12) and its value is fixed by the design, see
:doc:`specification`.

The mailbox and the broadcast register are separate, so a key or literal
broadcast never disturbs a block that is waiting for its load.

Encoding
--------

Cluster ``j`` has the 25-bit ALU slot at bits ``[25j+24:25j]``.

.. list-table::
   :header-rows: 1

   * - Bits (of the slot)
     - Field
     - Meaning
   * - [2:0]
     - ``op``
     - 0 ``NOP``, 1 ``ADD``, 2 ``XOR``, 3 ``MIX``, 4 ``IMIX``, 5 ``LDMB``, 6 ``LDBC``, 7 reserved (no operation)
   * - [3]
     - ``ck``
     - operand c is word ``j`` of ``K`` (1) or ``R[rc]`` (0)
   * - [8:4]
     - ``rot``
     - left rotation for ``ADD`` and ``XOR``
   * - [12:9]
     - ``ra``
     - read port A
   * - [16:13]
     - ``rb``
     - read port B
   * - [20:17]
     - ``rc``
     - read port C, also the S-box source of this cluster
   * - [24:21]
     - ``dst``
     - destination through write port 1

The shared slots follow.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [101:100]
     - ``sx_op``
     - 0 none, 1 pass (source ``R[rc]`` of each cluster), 2 key pass, 3 reserved (none)
   * - [102]
     - ``sx_bypass``
     - the sixteen bytes skip the S-boxes and only go through the crossbar
   * - [106:103]
     - ``sx_pat``
     - crossbar pattern index
   * - [110:107]
     - ``sx_dst``
     - destination register, written in all four clusters (pass only)
   * - [114:111]
     - ``kop``
     - key-and-table operation, see below
   * - [119:115]
     - ``karg``
     - its argument

ALU operations, for cluster ``j`` with ``a = R[ra]``, ``b = R[rb]`` and
``c = ck ? K[32j+31:32j] : R[rc]``:

.. list-table::
   :header-rows: 1

   * - ``op``
     - Result written to ``R[dst]``
   * - ``ADD``
     - ``rotl((a + b + c) mod 2^32, rot)``
   * - ``XOR``
     - ``rotl(a ^ b ^ c, rot)``
   * - ``MIX``
     - ``mix(a) ^ b ^ c``, where ``mix`` is the AES MixColumns matrix on the word as a column (byte 0 first)
   * - ``IMIX``
     - ``imix(a) ^ b ^ c`` with the AES InvMixColumns matrix
   * - ``LDMB``
     - word ``j`` of the mailbox
   * - ``LDBC``
     - word ``j`` of the broadcast register

Key-and-table operations (``kop``, ``karg``):

.. list-table::
   :header-rows: 1

   * - ``kop``
     - Name
     - ``karg``
     - Effect
   * - 0
     - ``KNOP``
     - ignored
     - none
   * - 1
     - ``KSTEP``
     - [3:0] Rcon index ``n``
     - ``T' = T ^ rcon(n)``, then ``K[w] = K[0] ^ ... ^ K[w] ^ T'`` for each word ``w`` (AES-128 key expansion step)
   * - 2
     - ``KARIA``
     - [1:0] ``a``, [4:2] ``s``
     - ``K = W[a] ^ (W[(a+1) mod 4] >>> r(s))``
   * - 3
     - ``KW``
     - [1:0] ``a``
     - ``K = W[a]``
   * - 4
     - ``KRF``
     - ignored
     - ``K`` word ``j`` = ``R[ra]`` of cluster ``j``
   * - 5
     - ``WBC``
     - [1:0] ``i``
     - ``W[i] = BC``
   * - 6
     - ``WRF``
     - [1:0] ``i``
     - ``W[i]`` word ``j`` = ``R[ra]`` of cluster ``j``
   * - 7
     - ``STORE``
     - [3:0] column mask
     - if bit ``tile_col`` of the mask is set, the tile puts ``{R[ra]}`` (word ``j`` from cluster ``j``) on the result chain
   * - 8
     - ``MAPW``
     - [1:0] ``k``, [2] ``m``
     - ``A1[k]`` (``m`` = 0) or ``A2[k]`` (``m`` = 1) = ``BC[71:0]``
   * - 9
     - ``PATW``
     - [3:0] ``p``
     - ``P[p] = BC[63:0]``
   * - 10 to 15
     - reserved
     - ignored
     - none

``rcon(n)`` is the byte ``x^n`` in GF(2^8) modulo the AES polynomial, placed
in bits [7:0] of the word: 01, 02, 04, 08, 10, 20, 40, 80, 1B, 36 for ``n`` = 0
to 9. Indices 10 to 15 continue the same sequence (6C, D8, AB, 4D, 9A, 2F).

``r(s)`` is 19, 31, 67, 97 and 109 for ``s`` = 0 to 4, and 0 for ``s`` = 5 to 7.
These are the five ARIA rotations written as right rotations: ``ek1`` to ``ek4``
use 19, ``ek5`` to ``ek8`` 31, ``ek9`` to ``ek12`` 67, ``ek13`` to ``ek16`` 97,
and ``ek17`` 109. For ``ek4`` (``W3 ^ (W0 >>> 19)``) ``a`` is 3.

Substitute and exchange
-----------------------

A pass takes sixteen source bytes. For ``sx_op`` = 1 they are ``R[rc]`` of each
cluster. For the key pass (``sx_op`` = 2), clusters 0 to 2 still take ``R[rc]``
and cluster 3 takes ``rotl(K[127:96], 24)``, so the four S-boxes of cluster 3
see RotWord of the last key word.

Source byte ``b`` goes through the S-box at position ``k = b mod 4``:
``s(x) = A2[k](inv(A1[k](x)))``, with ``inv`` the inversion in the tower field
below (0 maps to 0). An affine map ``A`` has 72 bits. Bits [63:0] hold an 8 x 8
matrix and bits [71:64] a constant ``c``. Output bit ``i`` is the
parity of ``A[8i+7:8i] & x``, XORed with bit ``i`` of ``c``. When ``sx_bypass`` is
set, ``s(x) = x``.

The tower field is GF((2^4)^2). GF(2^4) is taken modulo ``z^4 + z + 1``, and
GF(2^8) is GF(2^4)[y] modulo ``y^2 + y + 8`` (the constant is the nibble ``z^3``,
whose trace is 1, so the polynomial is irreducible). A byte ``x`` is the element
``h*y + l`` with ``h = x[7:4]`` and ``l = x[3:0]``. Its inverse is
``(h*d)*y + (h+l)*d`` with ``d = (h*h*8 + h*l + l*l)^-1`` in GF(2^4). The change of
basis from the AES field and back is folded into the programmed maps, so the
maps of each cipher are computed by the reference model.

The crossbar then gives lane ``L`` (0 to 15) the substituted byte
``P[sx_pat][4L+3:4L]``. Lanes ``4j`` to ``4j+3`` form word ``j``. A pass writes
that word to ``R[sx_dst]`` of cluster ``j``. A key pass writes only ``T``, from
lanes 12 to 15.

Timing
------

A word presented at ``instr_in`` in cycle ``u`` sits in the chain register in
``u+1`` (and is on ``instr_out``), in the decode register in ``u+2``, and issues in
``u+2``. Issue is cycle 0 below. Every operation reads its operands, tables and
state in the cycle given and writes at the end of the cycle given, whatever
the words around it are.

.. list-table::
   :header-rows: 1

   * - Operation
     - Reads
     - Writes at the end of
     - First word that sees the write
   * - ALU, ``LDMB``, ``LDBC``
     - cycle 0
     - cycle 0
     - the next word
   * - Key and table operations, ``STORE``
     - cycle 0
     - cycle 0
     - the next word
   * - Pass and key pass
     - source and ``A1`` in cycle 0, ``A2`` and ``P`` in cycle 2
     - cycle 2
     - the third word after it

A ``STORE`` that issues in cycle ``e`` drives ``result_out`` in cycle ``e+1`` (valid
set). In every other cycle the result chain register takes ``result_in``. If a
valid word arrives on ``result_in`` in the cycle the tile stores, the tile's own
result wins and the arriving word is lost.

A block or broadcast word presented at ``block_in`` in cycle ``s`` is in the chain
register (and on ``block_out``) in ``s+1``, and in the mailbox or the broadcast
register in ``s+2``. Every word continues north, taken or not. So a word sent in
the same cycle as an instruction word can be read by that word, and a word
sent one cycle later cannot. The sequencer and the assembler count on this.

Program rules
-------------

The sequencer inserts bubbles (invalid words) whenever it waits for blocks or
for output room, and a bubble can fall between any two words. A program must
therefore compute the same result with any number of bubbles between its
words. Because every read and write happens at a fixed cycle from issue, that
holds when the assembler enforces these rules, counting words in program
order (a loop is checked around its back edge as well):

1. No word reads a state element (a register of one cluster, ``K``, ``T``,
   ``W0`` to ``W3``, ``BC``, a map or a pattern) while a write to it is in flight.
   A write by a pass is in flight for the two words after the pass, every other
   write is visible to the next word.
2. No word writes a state element while another write to it is in flight, and
   one word never writes the same register through both write ports.
   The hardware gives write port 1 (the ALU slot) priority if both ports
   write one register in the same cycle, but the assembler never emits that.
3. No word writes ``A2[k]`` or ``P[p]`` in the word of a pass that reads it or the
   word after, since the pass reads them in cycle 2.
4. A word that reads ``BC`` comes after the word that carries the broadcast, or
   after the literal (see the sequencer section of :doc:`interface`).

The assembler also checks two array-level rules. A ``STORE`` mask has exactly
one bit set, and the stores of a batch go to columns 0, 1, 2 and 3 in that
order. From release 1.1 the array refuses a store that breaks the first rule
and drops its results, as :doc:`interface` gives under stores that name
several columns.
