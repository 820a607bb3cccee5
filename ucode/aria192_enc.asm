# ARIA-192 encryption, one block in each tile, 16 blocks a loop iteration

# key, constants and tables
        keyhi
        c0: ldbc r2 | c1: ldbc r2 | c2: mov r2, z | c3: mov r2, z  # KR bytes 8 to 15 are zero
        krf r2 | keylo                            # K = KR
        ldbc r1 | wbc 0
        literal 0xb0e25defd5b128ff20c8219ecc4ab16d  # CK1 = C2, byte 0 in bits 7:0
        ldbc r3
        literal map aria_s1 a1
        mapw a1 0
        literal map aria_s1 a2
        xor r3, r1, r3, z | mapw a2 0             # W0 ^ CK1
        literal map aria_s2 a1
        mov r0, z | mapw a1 1                     # r0 is stored before its first result
        literal map aria_s2 a2
        mapw a2 1
        literal map aria_s1inv a1
        mapw a1 2
        literal map aria_s1inv a2
        mapw a2 2
        literal map aria_s2inv a1
        mapw a1 3
        literal map aria_s2inv a2
        mapw a2 3
        literal 0x0ec9e8047597240370e926211d3792db  # CK2 = C3
        ldbc r5
        literal pattern 4 5 6 7 0 1 2 3 13 12 15 14 9 8 11 10  # p0, term a
        patw p0
        literal pattern 12 10 13 8 9 12 8 14 5 2 4 0 0 4 1 6  # p1, term x
        patw p1
        literal pattern 9 15 11 14 15 10 13 11 1 6 3 7 7 3 5 2  # p2, term y
        patw p2
        literal pattern 3 2 1 0 5 4 7 6 10 11 8 9 12 13 14 15  # p3, term z
        patw p3
        literal pattern 2 3 0 1 6 7 4 5 10 11 8 9 14 15 12 13  # p8, words rotated back by 16

# W1 = FO(W0, CK1) ^ KR
# Diffusion is four passes, whose patterns gather the bytes of the terms a,
# x, y and z, and four XORs. Their rotations use a, x and y twice, which makes
# up the seven terms of each output byte, and the first XOR adds K.
        pass r0, r3, p0 | patw p8
        literal pattern 6 7 4 5 2 3 0 1 15 14 13 12 11 10 9 8  # p4, term a from rotated words
        pass r1, r3, p1 | patw p4
        literal pattern 14 8 15 10 11 14 10 12 7 0 6 2 2 6 3 4  # p5, term x from rotated words
        pass r2, r3, p2 | patw p5
        literal pattern 11 13 9 12 13 8 15 9 3 4 1 5 5 1 7 0  # p6, term y from rotated words
        xor r3, r0, z, k rot 16 | pass r4, r3, p3 | patw p6
        literal pattern 1 0 3 2 7 6 5 4 8 9 10 11 14 15 12 13  # p7, term z from rotated words
        xor r0, r1, r3, r0 rot 8 | patw p7
        literal 0xe06e9afae8ab13fe940a2227b7c17c51  # CK3 = C1
        xor r1, r2, r0, r1 rot 8
        xor r2, r4, r2, r1
        xor r5, r2, r5, z rot 16 | wrf 1, r2      # W1 ^ CK2, rotated for FE

# W2 = FE(W1, CK2) ^ W0, substituted first and gathered without S-boxes
        pass r5, r5, p8 | kw 0
        ldbc r3
        nop
        xbar r0, r5, p0
        xbar r1, r5, p1
        xbar r2, r5, p2
        xor r5, r0, z, k rot 16 | xbar r4, r5, p3
        xor r0, r1, r5, r0 rot 8
        xor r1, r2, r0, r1 rot 8
        xor r2, r4, r2, r1
        xor r3, r2, r3, z | wrf 2, r2

# W3 = FO(W2, CK3) ^ W1
        pass r0, r3, p0 | kw 1
        pass r1, r3, p1
        pass r2, r3, p2
        xor r3, r0, z, k rot 16 | pass r4, r3, p3
        xor r0, r1, r3, r0 rot 8
        xor r1, r2, r0, r1 rot 8
        xor r2, r4, r2, r1
        wrf 3, r2

# The loop loads batch n, encrypts it and stores batch n-1 from r0. Odd
# rounds leave each word rotated by 16, so that even rounds find their
# S-boxes at the same positions. The first XOR of a diffusion adds the next
# round key.
loop:   ldmb r1 | karia 0, 19 | mark
        xor r1, r1, z, k

        pass r2, r1, p0 | karia 1, 19             # round 1
        pass r3, r1, p1 | store r0, col 0
        pass r4, r1, p2
        xor r1, r2, z, k rot 16 | pass r5, r1, p3
        xor r2, r3, r1, r2 rot 8
        xor r3, r4, r2, r3 rot 8
        xor r4, r5, r4, r3 rot 16

        pass r1, r4, p4 | karia 2, 19             # round 2
        pass r2, r4, p5
        pass r3, r4, p6
        xor r4, r1, z, k rot 16 | pass r5, r4, p7
        xor r1, r2, r4, r1 rot 8
        xor r2, r3, r1, r2 rot 8
        xor r3, r5, r3, r2

        pass r4, r3, p0 | karia 3, 19             # round 3
        pass r1, r3, p1 | store r0, col 1
        pass r2, r3, p2
        xor r3, r4, z, k rot 16 | pass r5, r3, p3
        xor r4, r1, r3, r4 rot 8
        xor r1, r2, r4, r1 rot 8
        xor r2, r5, r2, r1 rot 16

        pass r3, r2, p4 | karia 0, 31             # round 4
        pass r4, r2, p5
        pass r1, r2, p6
        xor r2, r3, z, k rot 16 | pass r5, r2, p7
        xor r3, r4, r2, r3 rot 8
        xor r4, r1, r3, r4 rot 8
        xor r1, r5, r1, r4

        pass r2, r1, p0 | karia 1, 31             # round 5
        pass r3, r1, p1 | store r0, col 2
        pass r4, r1, p2
        xor r1, r2, z, k rot 16 | pass r5, r1, p3
        xor r2, r3, r1, r2 rot 8
        xor r3, r4, r2, r3 rot 8
        xor r4, r5, r4, r3 rot 16

        pass r1, r4, p4 | karia 2, 31             # round 6
        pass r2, r4, p5
        pass r3, r4, p6
        xor r4, r1, z, k rot 16 | pass r5, r4, p7
        xor r1, r2, r4, r1 rot 8
        xor r2, r3, r1, r2 rot 8
        xor r3, r5, r3, r2

        pass r4, r3, p0 | karia 3, 31             # round 7
        pass r1, r3, p1 | store r0, col 3
        pass r2, r3, p2
        xor r3, r4, z, k rot 16 | pass r5, r3, p3
        xor r4, r1, r3, r4 rot 8
        xor r1, r2, r4, r1 rot 8
        xor r2, r5, r2, r1 rot 16

        pass r3, r2, p4 | karia 0, 67             # round 8
        pass r4, r2, p5
        pass r1, r2, p6
        xor r2, r3, z, k rot 16 | pass r5, r2, p7
        xor r3, r4, r2, r3 rot 8
        xor r4, r1, r3, r4 rot 8
        xor r1, r5, r1, r4

        pass r2, r1, p0 | karia 1, 67             # round 9
        pass r3, r1, p1
        pass r4, r1, p2
        xor r1, r2, z, k rot 16 | pass r5, r1, p3
        xor r2, r3, r1, r2 rot 8
        xor r3, r4, r2, r3 rot 8
        xor r4, r5, r4, r3 rot 16

        pass r1, r4, p4 | karia 2, 67             # round 10
        pass r2, r4, p5
        pass r3, r4, p6
        xor r4, r1, z, k rot 16 | pass r5, r4, p7
        xor r1, r2, r4, r1 rot 8
        xor r2, r3, r1, r2 rot 8
        xor r3, r5, r3, r2

        pass r4, r3, p0 | karia 3, 67             # round 11
        pass r1, r3, p1
        pass r2, r3, p2
        xor r3, r4, z, k rot 16 | pass r5, r3, p3
        xor r4, r1, r3, r4 rot 8
        xor r1, r2, r4, r1 rot 8
        xor r2, r5, r2, r1 rot 16

        pass r3, r2, p4 | karia 0, 97             # round 12
        pass r4, r2, p5
        pass r1, r2, p6
        xor r2, r3, z, k rot 16 | pass r5, r2, p7
        xor r3, r4, r2, r3 rot 8
        xor r4, r1, r3, r4 rot 8
        xor r1, r5, r1, r4

        pass r2, r1, p0 | karia 1, 97             # round 13
        pass r3, r1, p1
        pass r4, r1, p2
        xor r1, r2, z, k rot 16 | pass r5, r1, p3
        xor r2, r3, r1, r2 rot 8
        xor r3, r4, r2, r3 rot 8
        xor r4, r5, r4, r3 rot 16

        pass r4, r4, p8 | karia 2, 97             # round 14
        nop
        nop
        xor r0, r4, z, k | loop
