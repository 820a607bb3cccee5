# ARIA-256 decryption, one block in each tile, 16 blocks a loop iteration

# key, constants and tables
        keyhi
        ldbc r2
        krf r2 | keylo                            # K = KR
        ldbc r1 | wbc 0
        literal 0x0ec9e8047597240370e926211d3792db  # CK1 = C3, byte 0 in bits 7:0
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
        literal 0xe06e9afae8ab13fe940a2227b7c17c51  # CK2 = C1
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
        literal pattern 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15  # p9, byte order kept
        pass r1, r3, p1 | patw p9
        literal 0xb0e25defd5b128ff20c8219ecc4ab16d  # CK3 = C2
        pass r2, r3, p2
        xor r3, r0, z, k rot 16 | pass r4, r3, p3
        xor r0, r1, r3, r0 rot 8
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

# The loop loads batch n, decrypts it and stores batch n-1 from r0. Instead
# of adding dk(i+1) = A(ek(n+1-i)) after the diffusion of round i, we add
# ek(n+1-i) to the substituted state and diffuse the sum, with passes that
# bypass the S-boxes. A pass takes its source through port c, so the first
# XOR of a diffusion reads that source on port b as well to cancel it.
loop:   ldmb r1 | karia 0, 109 | mark
        xor r1, r1, z, k

        pass r1, r1, p9                           # round 1
        karia 3, 97
        store r0, col 0
        xor r1, r1, z, k
        xbar r2, r1, p0
        xbar r3, r1, p1
        xbar r4, r1, p2
        xor r1, r2, r1, r1 rot 16 | xbar r5, r1, p3
        xor r2, r3, r1, r2 rot 8
        xor r3, r4, r2, r3 rot 8
        xor r4, r5, r4, r3 rot 16

        pass r4, r4, p8                           # round 2
        karia 2, 97
        store r0, col 1
        xor r4, r4, z, k
        xbar r1, r4, p0
        xbar r2, r4, p1
        xbar r3, r4, p2
        xor r4, r1, r4, r4 rot 16 | xbar r5, r4, p3
        xor r1, r2, r4, r1 rot 8
        xor r2, r3, r1, r2 rot 8
        xor r3, r5, r3, r2

        pass r3, r3, p9                           # round 3
        karia 1, 97
        store r0, col 2
        xor r3, r3, z, k
        xbar r4, r3, p0
        xbar r1, r3, p1
        xbar r2, r3, p2
        xor r3, r4, r3, r3 rot 16 | xbar r5, r3, p3
        xor r4, r1, r3, r4 rot 8
        xor r1, r2, r4, r1 rot 8
        xor r2, r5, r2, r1 rot 16

        pass r2, r2, p8                           # round 4
        karia 0, 97
        store r0, col 3
        xor r2, r2, z, k
        xbar r3, r2, p0
        xbar r4, r2, p1
        xbar r1, r2, p2
        xor r2, r3, r2, r2 rot 16 | xbar r5, r2, p3
        xor r3, r4, r2, r3 rot 8
        xor r4, r1, r3, r4 rot 8
        xor r1, r5, r1, r4

        pass r1, r1, p9                           # round 5
        karia 3, 67
        nop
        xor r1, r1, z, k
        xbar r2, r1, p0
        xbar r3, r1, p1
        xbar r4, r1, p2
        xor r1, r2, r1, r1 rot 16 | xbar r5, r1, p3
        xor r2, r3, r1, r2 rot 8
        xor r3, r4, r2, r3 rot 8
        xor r4, r5, r4, r3 rot 16

        pass r4, r4, p8                           # round 6
        karia 2, 67
        nop
        xor r4, r4, z, k
        xbar r1, r4, p0
        xbar r2, r4, p1
        xbar r3, r4, p2
        xor r4, r1, r4, r4 rot 16 | xbar r5, r4, p3
        xor r1, r2, r4, r1 rot 8
        xor r2, r3, r1, r2 rot 8
        xor r3, r5, r3, r2

        pass r3, r3, p9                           # round 7
        karia 1, 67
        nop
        xor r3, r3, z, k
        xbar r4, r3, p0
        xbar r1, r3, p1
        xbar r2, r3, p2
        xor r3, r4, r3, r3 rot 16 | xbar r5, r3, p3
        xor r4, r1, r3, r4 rot 8
        xor r1, r2, r4, r1 rot 8
        xor r2, r5, r2, r1 rot 16

        pass r2, r2, p8                           # round 8
        karia 0, 67
        nop
        xor r2, r2, z, k
        xbar r3, r2, p0
        xbar r4, r2, p1
        xbar r1, r2, p2
        xor r2, r3, r2, r2 rot 16 | xbar r5, r2, p3
        xor r3, r4, r2, r3 rot 8
        xor r4, r1, r3, r4 rot 8
        xor r1, r5, r1, r4

        pass r1, r1, p9                           # round 9
        karia 3, 31
        nop
        xor r1, r1, z, k
        xbar r2, r1, p0
        xbar r3, r1, p1
        xbar r4, r1, p2
        xor r1, r2, r1, r1 rot 16 | xbar r5, r1, p3
        xor r2, r3, r1, r2 rot 8
        xor r3, r4, r2, r3 rot 8
        xor r4, r5, r4, r3 rot 16

        pass r4, r4, p8                           # round 10
        karia 2, 31
        nop
        xor r4, r4, z, k
        xbar r1, r4, p0
        xbar r2, r4, p1
        xbar r3, r4, p2
        xor r4, r1, r4, r4 rot 16 | xbar r5, r4, p3
        xor r1, r2, r4, r1 rot 8
        xor r2, r3, r1, r2 rot 8
        xor r3, r5, r3, r2

        pass r3, r3, p9                           # round 11
        karia 1, 31
        nop
        xor r3, r3, z, k
        xbar r4, r3, p0
        xbar r1, r3, p1
        xbar r2, r3, p2
        xor r3, r4, r3, r3 rot 16 | xbar r5, r3, p3
        xor r4, r1, r3, r4 rot 8
        xor r1, r2, r4, r1 rot 8
        xor r2, r5, r2, r1 rot 16

        pass r2, r2, p8                           # round 12
        karia 0, 31
        nop
        xor r2, r2, z, k
        xbar r3, r2, p0
        xbar r4, r2, p1
        xbar r1, r2, p2
        xor r2, r3, r2, r2 rot 16 | xbar r5, r2, p3
        xor r3, r4, r2, r3 rot 8
        xor r4, r1, r3, r4 rot 8
        xor r1, r5, r1, r4

        pass r1, r1, p9                           # round 13
        karia 3, 19
        nop
        xor r1, r1, z, k
        xbar r2, r1, p0
        xbar r3, r1, p1
        xbar r4, r1, p2
        xor r1, r2, r1, r1 rot 16 | xbar r5, r1, p3
        xor r2, r3, r1, r2 rot 8
        xor r3, r4, r2, r3 rot 8
        xor r4, r5, r4, r3 rot 16

        pass r4, r4, p8                           # round 14
        karia 2, 19
        nop
        xor r4, r4, z, k
        xbar r1, r4, p0
        xbar r2, r4, p1
        xbar r3, r4, p2
        xor r4, r1, r4, r4 rot 16 | xbar r5, r4, p3
        xor r1, r2, r4, r1 rot 8
        xor r2, r3, r1, r2 rot 8
        xor r3, r5, r3, r2

        pass r3, r3, p9                           # round 15
        karia 1, 19
        nop
        xor r3, r3, z, k
        xbar r4, r3, p0
        xbar r1, r3, p1
        xbar r2, r3, p2
        xor r3, r4, r3, r3 rot 16 | xbar r5, r3, p3
        xor r4, r1, r3, r4 rot 8
        xor r1, r2, r4, r1 rot 8
        xor r2, r5, r2, r1 rot 16

        pass r2, r2, p8 | karia 0, 19             # round 16
        nop
        nop
        xor r0, r2, z, k | loop
