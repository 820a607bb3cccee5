# AES-128 encryption, one block in each tile, 16 blocks a loop iteration

# key and tables
        keylo
        wbc 0
        literal map aes a1
        mapw a1 0
        mapw a1 1
        mapw a1 2
        mapw a1 3
        literal map aes a2
        mapw a2 0
        mapw a2 1
        mapw a2 2
        mapw a2 3
        literal pattern 0 5 10 15 4 9 14 3 8 13 2 7 12 1 6 11    # SubBytes and ShiftRows
        patw p0
        literal pattern 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15     # key pass, lanes 12 to 15
        patw p1 | xor r2, z, z, z

# The loop loads batch n, encrypts it and stores batch n-1 from r2. Each
# round is pass, free word, KSTEP, then MixColumns with AddRoundKey beside the
# key pass for the next round. The stores sit in free words 8 apart.
batch:  ldmb r0 | kw 0 | mark
        xor r0, r0, z, k | keypass p1

        pass r1, r0, p0                 # round 1
        store r2, col 0
        kstep 0
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 2
        nop
        kstep 1
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 3
        store r2, col 1
        kstep 2
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 4
        nop
        kstep 3
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 5
        store r2, col 2
        kstep 4
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 6
        nop
        kstep 5
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 7
        store r2, col 3
        kstep 6
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 8
        nop
        kstep 7
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 9
        nop
        kstep 8
        mix r0, r1, z, k | keypass p1

        pass r1, r0, p0                 # round 10
        nop
        kstep 9
        xor r2, r1, z, k | loop
