import unittest

import aes
import aria
import gf


class FieldTest(unittest.TestCase):

    def test_tower_inverse(self):
        for x in range(1, 256):
            self.assertEqual(gf.tmul(x, gf.tinv(x)), 1)
        self.assertEqual(gf.tinv(0), 0)

    def test_change_of_basis(self):
        for a in range(0, 256, 7):
            for b in range(0, 256, 5):
                product = gf.to_tower(gf.gmul(a, b))
                self.assertEqual(gf.tmul(gf.to_tower(a), gf.to_tower(b)), product)

    def test_maps_give_every_sbox(self):
        for name, (a1, a2) in gf.MAPS.items():
            table = [gf.tower_sbox(a1, a2, x) for x in range(256)]
            self.assertEqual(table, gf.SBOX[name], name)

    def test_sbox_first_entries(self):
        # first row of each table, A Description of the ARIA Encryption Algorithm (RFC 5794), Section 2.4.2
        rows = {
            "aria_s1": "637c777bf26b6fc53001672bfed7ab76",
            "aria_s2": "e24e54fc94c24acc620d6a463c4d8bd1",
            "aria_s1inv": "52096ad53036a538bf40a39e81f3d7fb",
            "aria_s2inv": "3068991b87b921785039dbe17209623c",
        }
        for name, row in rows.items():
            self.assertEqual(bytes(gf.SBOX[name][:16]).hex(), row, name)


class AesTest(unittest.TestCase):

    def test_fips197_appendix_b(self):
        # Advanced Encryption Standard (FIPS 197), Appendix B, cipher example
        key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
        plain = bytes.fromhex("3243f6a8885a308d313198a2e0370734")
        self.assertEqual(aes.encrypt(key, plain).hex(), "3925841d02dc09fbdc118597196a0b32")
        self.assertEqual(bytes(aes.expand_key(key)[10]).hex(), "d014f9a8c9ee2589e13f0cc8b6630ca6")

    def test_fips197_appendix_c1(self):
        # Advanced Encryption Standard (FIPS 197), Appendix C.1, AES-128
        key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
        plain = bytes.fromhex("00112233445566778899aabbccddeeff")
        self.assertEqual(aes.encrypt(key, plain).hex(), "69c4e0d86a7b0430d8cdb78070b4c55a")


class AriaTest(unittest.TestCase):

    # A Description of the ARIA Encryption Algorithm (RFC 5794), Appendix A
    PLAIN = bytes.fromhex("00112233445566778899aabbccddeeff")
    VECTORS = {
        16: "d718fbd6ab644c739da95f3be6451778",
        24: "26449c1805dbe7aa25a468ce263a9e79",
        32: "f92bd7c79fb72e2f2b8f80c1972d24fc",
    }

    def test_encrypt(self):
        for size, cipher in self.VECTORS.items():
            self.assertEqual(aria.encrypt(bytes(range(size)), self.PLAIN).hex(), cipher)

    def test_decrypt(self):
        for size, cipher in self.VECTORS.items():
            self.assertEqual(aria.decrypt(bytes(range(size)), bytes.fromhex(cipher)), self.PLAIN)

    def test_diffusion_is_involution(self):
        value = 0x0F1E2D3C4B5A69788796A5B4C3D2E1F0
        self.assertEqual(aria.diffuse(aria.diffuse(value)), value)


if __name__ == "__main__":
    unittest.main()
