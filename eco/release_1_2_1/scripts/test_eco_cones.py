#!/usr/bin/env python3
"""Unit tests of eco_cones.py on a small library and netlists."""

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

LIBERTY = '''library (small) {
  type (word) {
    bit_from : 3;
    bit_to : 0;
  }
  cell ("nand2") {
    pin ("A") { direction : "input"; }
    pin ("B") { direction : "input"; }
    pin ("Y") { direction : "output"; function : "(!A) | (!B)"; }
  }
  cell ("buf") {
    pin ("A") { direction : "input"; }
    pin ("X") { direction : "output"; function : "(A)"; }
  }
  cell ("tie") {
    pin ("LO") { direction : "output"; function : "0"; }
  }
  cell ("sdff") {
    ff ("IQ","IQ_N") {
      clocked_on : "CLK";
      next_state : "(D&!SCE) | (SCD&SCE)";
    }
    pin ("CLK") { direction : "input"; clock : "true"; }
    pin ("D") { direction : "input"; }
    pin ("SCD") { direction : "input"; }
    pin ("SCE") { direction : "input"; }
    pin ("Q") { direction : "output"; function : "IQ"; }
    test_cell () {
      pin ("SCD") { direction : "input"; signal_type : "test_scan_in"; }
      pin ("SCE") { direction : "input"; signal_type : "test_scan_enable"; }
    }
  }
  cell ("dff") {
    ff ("IQ","IQ_N") {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin ("CLK") { direction : "input"; clock : "true"; }
    pin ("D") { direction : "input"; }
    pin ("Q") { direction : "output"; function : "IQ"; }
  }
  cell ("memory") {
    bus (dout) { bus_type : word; direction : output; }
    bus (din) { bus_type : word; direction : input; }
  }
}
'''

FROZEN = '''module top(clk, a, b, scan_en, y);
  input clk;
  input [1:0] a;
  input b;
  input scan_en;
  output y;
  wire \\r.q ;
  wire n1;
  wire n1_buffered;
  nand2 g1 (.A(a[0]), .B(b), .Y(n1));
  buf g2 (.A(n1), .X(n1_buffered));
  sdff \\r$_DFF_P_ (.CLK(clk), .D(n1_buffered), .SCD(a[1]), .SCE(scan_en), .Q(\\r.q ));
  assign y = \\r.q ;
endmodule
'''

PATCHED = '''module top(clk, a, b, scan_en, y);
  input clk;
  input [1:0] a;
  input b;
  input scan_en;
  output y;
  wire \\r.q ;
  wire m1;
  wire m2;
  nand2 h1 (.A(b), .B(a[0]), .Y(m1));
  nand2 h2 (.A(m1), .B(a[1]), .Y(m2));
  dff \\r$_DFF_P_ (.CLK(clk), .D(m1), .Q(\\r.q ));
  dff \\extra$_DFF_P_ (.CLK(clk), .D(m2), .Q());
  assign y = \\r.q ;
endmodule
'''


class EcoConesTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp()
        cls.cells = {}
        # One statement a line, as the kit's files are written
        text = LIBERTY.replace('{ ', '{\n').replace('; ', ';\n').replace(' }', '\n}')
        path = cls.write('small.lib', text)
        eco_cones.read_liberty(path, cls.cells)
        eco_cones.prepare_cells(cls.cells)

    @classmethod
    def write(cls, name, text):
        path = os.path.join(cls.folder, name)
        with open(path, 'w') as out:
            out.write(text)
        return path

    def netlist(self, name, text):
        netlist = eco_cones.Netlist(self.write(name, text), self.cells)
        netlist.connect(self.cells)
        eco_cones.simulate(netlist, self.cells, 256, {'scan_en'})
        return netlist

    def test_function_precedence(self):
        code = eco_cones.function_code('A&!B | C', {'A': 'a', 'B': 'b', 'C': 'c'})
        self.assertEqual(eval(code, {'a': 1, 'b': 0, 'c': 0, 'M': 1}), 1)
        self.assertEqual(eval(code, {'a': 1, 'b': 1, 'c': 0, 'M': 1}), 0)
        with self.assertRaises(eco_cones.EcoError):
            eco_cones.function_code('A & (B', {'A': 'a', 'B': 'b'})

    def test_cell_roles(self):
        self.assertEqual(self.cells['sdff']['kind'], 'flop')
        self.assertEqual(self.cells['sdff']['data_pins'], ['D'])
        self.assertEqual(self.cells['memory']['kind'], 'macro')
        self.assertEqual(self.cells['memory']['buses']['dout'], (3, 0))
        self.assertTrue(self.cells['buf']['buffer'])

    def test_matched_nets_share_signatures(self):
        frozen = self.netlist('frozen.v', FROZEN)
        patched = self.netlist('patched.v', PATCHED)
        self.assertEqual(frozen.value['n1_buffered'], patched.value['m1'])
        self.assertEqual(frozen.next_state['r$_DFF_P_'], patched.next_state['r$_DFF_P_'])
        self.assertEqual(frozen.value['scan_en'], 0)
        self.assertEqual(frozen.outputs['y'], 'r.q')

    def test_registers_and_cut_order(self):
        frozen = self.netlist('frozen.v', FROZEN)
        patched = self.netlist('patched.v', PATCHED)
        tainted = eco_cones.tainted_nets(patched, self.cells, ['extra$_DFF_P_'])
        new, changed, suspects, gone = eco_cones.compare_registers(patched, frozen, self.cells, tainted)
        self.assertEqual((new, changed, suspects, gone), (['extra$_DFF_P_'], [], [], []))
        for netlist in (frozen, patched):
            eco_cones.free_signatures(netlist, self.cells, 256, {'scan_en'})
        order = eco_cones.order_candidates(patched, frozen, self.cells, ['n1_buffered', 'n1'], 'm1')
        self.assertEqual(order, ['n1', 'n1_buffered'])

    def test_changed_output_fails(self):
        frozen = self.netlist('frozen.v', FROZEN)
        patched = self.netlist('changed.v', PATCHED.replace('assign y = \\r.q ;', 'assign y = m1;'))
        self.assertTrue(eco_cones.compare_boundary(patched, frozen, self.cells, set()))
        self.assertFalse(eco_cones.compare_boundary(self.netlist('same.v', PATCHED), frozen, self.cells, set()))

    def test_unreadable_netlist_fails(self):
        with self.assertRaises(eco_cones.EcoError):
            self.netlist('bad.v', PATCHED.replace('.D(m1)', '.E(m1)'))
        with self.assertRaises(eco_cones.EcoError):
            self.netlist('loop.v', PATCHED.replace('.B(a[0])', '.B(m2)'))

    def test_dead_cells(self):
        frozen = self.netlist('frozen.v', FROZEN)
        dead = eco_cones.dead_cells(frozen, self.cells, [('r$_DFF_P_', 'D', 'n1_buffered')], set())
        self.assertEqual(dead, ['g2', 'g1'])
        self.assertEqual(eco_cones.dead_cells(frozen, self.cells, [('r$_DFF_P_', 'D', 'n1_buffered')], {'n1'}),
                         ['g2'])


if __name__ == '__main__':
    unittest.main()
