# Operation check: a block function built from every ALU operation and crossbar passes in every lane

# key, maps and patterns
        keylo
        wbc 0
        kw 0
        literal map aes a1
        mapw a1 0
        literal map aria_s1 a1
        mapw a1 1
        literal map aria_s2 a1
        mapw a1 2
        literal map aria_s2inv a1
        mapw a1 3
        literal map aes a2
        mapw a2 0
        literal map aria_s1 a2
        mapw a2 1
        literal map aria_s2 a2
        mapw a2 2
        literal map aria_s2inv a2
        mapw a2 3
        literal pattern 0 5 10 15 4 9 14 3 8 13 2 7 12 1 6 11     # rows shifted
        patw p0
        literal pattern 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0     # reversed, lane L takes 15 - L
        patw p1
        literal pattern 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15     # straight
        patw p2
        literal pattern 9 2 14 7 0 11 5 12 3 15 8 1 13 6 10 4     # mixed
        patw p3 | xor r4, z, z, z
        xor r5, z, z, z

# Each iteration loads batch n, stores batch n-1 from r4 and leaves
# f(block) ^ r5 in r4, where r5 holds the block that the previous load gave
# the tile. The stores come back to back and the last one carries a literal,
# so every store is followed by bubbles.
batch:  ldmb r0 | mark
        store r4, col 0 | pass r1, r0, p0
        store r4, col 1 | xbar r2, r0, p1
        store r4, col 2 | pass r3, r0, p1
        store r4, col 3 | xbar r4, r0, p3
        literal 0x0123456789abcdeffedcba9876543210
        add r1, r1, r2, k rot 19
        imix r2, r3, r1, z
        add r3, r4, r2, r0 rot 3
        mix r1, r3, r1, k
        ldbc r4
        xor r2, r1, r2, r4 rot 27
        add r1, r1, r0, r2 rot 14 | pass r3, r2, p2
        xbar r4, r1, p0
        imix r2, r2, r1, z
        add r1, r3, r2, r1 rot 1 | pass r2, r1, p3
        xbar r3, r1, p2
        mix r1, r1, r4, r0
        xor r1, r2, r1, z rot 13
        add r1, r1, r3, r0 rot 7
        xor r4, r1, r5, r0 | xbar r5, r0, p2 | loop
