PRIMITIVE_POLYNOMIAL = 0x11D
POSITIONS = 256
HALF = 128
PARITY_FIRST = 128                 # BCH parity at positions 128..143
DATA_FIRST = 144                   # row data at positions 144..254
OVERALL_PARITY = 255
ROW_DATA_BITS = 111


class GaloisField:
    def __init__(self, polynomial=PRIMITIVE_POLYNOMIAL):
        self.exp = [0] * 510
        self.log = [0] * 256
        value = 1
        for power in range(255):
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value & 0x100:
                value ^= polynomial
        for power in range(255, 510):
            self.exp[power] = self.exp[power - 255]

    def multiply(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def divide(self, a, b):
        if a == 0:
            return 0
        return self.exp[self.log[a] - self.log[b] + 255]

    def power(self, a, n):
        if a == 0:
            return 0
        return self.exp[(self.log[a] * n) % 255]


class Code:
    def __init__(self, polynomial=PRIMITIVE_POLYNOMIAL):
        self.field = GaloisField(polynomial)
        self.columns = [self.column(p) for p in range(POSITIONS)]

        # SYNDROME TABLES PER BYTE
        self.byte_tables = []
        for index in range(POSITIONS // 8):
            table = [0] * 256
            for value in range(1, 256):
                low = value & -value
                table[value] = table[value ^ low] ^ self.columns[8 * index + low.bit_length() - 1]
            self.byte_tables.append(table)

        # PARITY SOLVER
        parity_columns = [self.columns[PARITY_FIRST + k] & 0xFFFF for k in range(16)]
        self.parity_for = [None] * 65536
        self.parity_for[0] = 0
        bits = 0
        value = 0
        for step in range(1, 65536):
            k = (step & -step).bit_length() - 1
            bits ^= 1 << k
            value ^= parity_columns[k]
            self.parity_for[value] = bits
        if None in self.parity_for:
            raise ValueError('parity positions do not span the syndrome space')

        # QUADRATIC ROOTS
        self.quadratic_root = [None] * 256
        for y in range(0, 256, 2):
            self.quadratic_root[self.field.multiply(y, y) ^ y] = y

        self.decodes = {}

    def column(self, position):
        if position == OVERALL_PARITY:
            return 1 << 16
        field = self.field
        s1 = field.exp[position % 255]
        s3 = field.exp[(3 * position) % 255]
        return (1 << 16) | (s3 << 8) | s1

    def syndrome(self, bits):
        result = 0
        tables = self.byte_tables
        index = 0
        while bits:
            result ^= tables[index][bits & 0xFF]
            bits >>= 8
            index += 1
        return result

    def encode(self, diagonal, data):
        bits = diagonal | (data << DATA_FIRST)
        parity = self.parity_for[self.syndrome(bits) & 0xFFFF]
        bits |= parity << PARITY_FIRST
        if bin(bits).count('1') & 1:
            bits |= 1 << OVERALL_PARITY
        return bits

    def decode(self, syndrome):
        if syndrome in self.decodes:
            return self.decodes[syndrome]
        result = self._decode(syndrome)
        self.decodes[syndrome] = result
        return result

    def _decode(self, syndrome):
        field = self.field
        s1 = syndrome & 0xFF
        s3 = (syndrome >> 8) & 0xFF
        p = syndrome >> 16
        if s1 == 0:
            if s3 != 0:
                return None
            return (OVERALL_PARITY,) if p else ()
        cube = field.power(s1, 3)
        if s3 == cube:
            return (field.log[s1],) if p else (field.log[s1], OVERALL_PARITY)
        if p:
            return None
        y0 = self.quadratic_root[field.divide(s3 ^ cube, cube)]
        if y0 is None:
            return None
        x1 = field.multiply(s1, y0)
        return (field.log[x1], field.log[x1 ^ s1])


def codeword_is_valid(code, bits):
    return code.syndrome(bits) == 0
